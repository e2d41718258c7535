// Reset request of one clock domain, acknowledged by the other domain.
module mtr_reset_ctrl #(
  parameter int MIN_CYCLES = 1,                // shortest stay in reset
  parameter int POWER_ON_CYCLES = 8            // pin-low cycles after which the request is forced
) (
  input  logic clk,
  input  logic reset_pin_n,                    // asynchronous pin
  input  logic reset_ack,                      // from the other domain
  output logic reset_request,
  output logic reset_hold,
  output logic reset_active
);

  logic pin_sync_n;
  logic ack_sync;
  logic request;
  logic pending;
  logic active;
  logic leave;
  logic [POWER_ON_CYCLES-1:0] low_history;
  logic power_on;

  // SYNCHRONIZERS
  mtr_sync2 u_pin_sync (
    .clk      (clk),
    .async_in (reset_pin_n),
    .sync_out (pin_sync_n)
  );

  mtr_sync2 u_ack_sync (
    .clk      (clk),
    .async_in (reset_ack),
    .sync_out (ack_sync)
  );

  // POWER-ON
  // The handshake flops have no reset of their own: they make the reset. Once the pin has been
  // low for POWER_ON_CYCLES cycles in a row, the request is raised whatever state they are in, so
  // that they leave power-up in a known state. POWER_ON_CYCLES exceeds the round trip of the
  // acknowledgement, so a forced request never meets the acknowledgement of an earlier one.
  // While forced, active follows the acknowledgement alone: a term that kept its own value
  // stayed unknown in gate-level simulation.
  always_ff @(posedge clk) begin
    low_history <= {low_history[POWER_ON_CYCLES-2:0], ~pin_sync_n};
  end

  assign power_on = &low_history;

  // MINIMUM RESET LENGTH
  generate
    if (MIN_CYCLES > 1) begin : g_count
      logic [$clog2(MIN_CYCLES)-1:0] remaining;

      always_ff @(posedge clk) begin
        if (power_on) begin
          remaining <= ($clog2(MIN_CYCLES))'(MIN_CYCLES - 1);
        end else if (active) begin
          if (remaining != '0) begin
            remaining <= remaining - 1'b1;
          end
        end else begin
          remaining <= ($clog2(MIN_CYCLES))'(MIN_CYCLES - 1);
        end
      end

      assign leave = pin_sync_n & (remaining == '0);
    end else begin : g_direct
      assign leave = pin_sync_n;
    end
  endgenerate

  // HANDSHAKE
  // A new request waits until the acknowledgement of the previous one has fallen, so that the
  // other domain sees every request fall and rise again and never takes a stale acknowledgement.
  always_ff @(posedge clk) begin
    if (power_on) begin
      pending <= 1'b0;
      request <= 1'b1;
      active <= ack_sync;
    end else if (active) begin
      pending <= 1'b0;
      if (leave) begin
        active <= 1'b0;
        request <= 1'b0;
      end
    end else if (request) begin
      pending <= 1'b0;
      if (ack_sync) begin
        active <= 1'b1;
      end
    end else if (pending || !pin_sync_n) begin
      if (ack_sync) begin
        pending <= 1'b1;
      end else begin
        pending <= 1'b0;
        request <= 1'b1;
      end
    end
  end

  assign reset_request = request;
  assign reset_hold = request | pending;
  assign reset_active = active;

endmodule
