// Connectivity decoder: expands strip codes into one triangle a cycle and issues it to setup.
module mtr_decoder
  import mtr_pkg::*;
#(
  localparam int ENTRY_BITS = $clog2(VERTEX_DEPTH)
) (
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // ITEM QUEUE
  input  logic                                          item_valid,
  input  logic                                          item_frame_end,
  output logic                                          item_take,

  // CLUSTER SLOTS
  input  logic [1:0][15:0]                              slot_anchor_x,
  input  logic [1:0][15:0]                              slot_anchor_y,
  input  logic [1:0][23:0]                              slot_anchor_z,
  input  logic [1:0][5:0]                               slot_vertex_count,
  input  logic [1:0][5:0]                               slot_triangle_count,
  input  logic [1:0][31:0]                              slot_id_base,
  input  logic [1:0][ENTRY_BITS-1:0]                    slot_base,
  input  logic [1:0][MAX_TRIANGLES-1:0][CODE_BITS-1:0]  slot_codes,

  // VERTEX STORE READ
  output logic [ENTRY_BITS:0]                           read_position0,
  output logic [ENTRY_BITS:0]                           read_position1,
  output logic [ENTRY_BITS:0]                           read_position2,
  input  logic [VERTEX_BITS-1:0]                        read_vertex0,
  input  logic [VERTEX_BITS-1:0]                        read_vertex1,
  input  logic [VERTEX_BITS-1:0]                        read_vertex2,

  // ACTIVE CONFIGURATION
  input  logic [7:0]                                    active_bin_x,
  input  logic [7:0]                                    active_bin_y,
  input  logic                                          active_enable,

  // ISSUE
  input  logic                                          issue_ready,
  output logic                                          issue_admit,   // an item is taken; it issues two cycles on
  output logic                                          issue_valid,
  output logic                                          issue_frame_end,
  output logic                                          issue_drop,
  output logic [VERTEX_BITS-1:0]                        issue_vertex0,
  output logic [VERTEX_BITS-1:0]                        issue_vertex1,
  output logic [VERTEX_BITS-1:0]                        issue_vertex2,
  output logic [15:0]                                   issue_anchor_x,
  output logic [15:0]                                   issue_anchor_y,
  output logic [23:0]                                   issue_anchor_z,
  output logic [31:0]                                   issue_id,
  output logic [7:0]                                    issue_bin_x,
  output logic [7:0]                                    issue_bin_y,
  output logic                                          issue_enable,

  // EVENTS
  output logic                                          frame_start,
  output logic                                          triangle,
  output logic                                          cluster_first,
  output logic                                          cluster_last,
  output logic                                          retire,
  output logic                                          frame_retire
);

  localparam logic [1:0] RESTART = 2'd0;
  localparam logic [1:0] LEFT = 2'd1;
  localparam logic [1:0] RIGHT = 2'd2;

  function automatic logic [5:0] saturate(input logic [5:0] value, input logic [1:0] amount);
    logic [6:0] sum;
    sum = {1'b0, value} + {5'b00000, amount};
    return sum[6] ? 6'd63 : sum[5:0];
  endfunction

  // DECODE STATE
  logic                 slot;             // slot of the cluster in decode, or of the next one
  logic                 busy;             // a cluster has triangles left
  logic                 frame_open;
  logic [5:0]           index;            // triangle number within the cluster
  logic [5:0]           last_index;
  logic [CODE_BITS-1:0] next_code;        // code of triangle index while busy
  logic [5:0]           vertex0;
  logic [5:0]           vertex1;
  logic [5:0]           vertex2;
  logic [5:0]           new_vertex;
  logic                 state_clk;

  logic [CODE_BITS-1:0] fetched_code;
  logic [CODE_BITS-1:0] first_code;
  logic [CODE_BITS-1:0] code;
  logic [1:0]           kind;
  logic                 advance;
  logic                 frame_token;
  logic                 last;
  logic [5:0]           plus1;
  logic [5:0]           plus2;
  logic [5:0]           plus3;
  logic [5:0]           triangle0;
  logic [5:0]           triangle1;
  logic [5:0]           triangle2;
  logic [5:0]           new_vertex_next;
  logic [ENTRY_BITS-1:0] base;
  logic [5:0]           vertex_count;

  // ADDRESS STAGE
  logic                 address_valid;
  logic                 address_frame_end;
  logic                 address_last;
  logic                 address_slot;
  logic [31:0]          address_id_base;
  logic [5:0]           address_index;
  logic                 address_range_drop;
  logic                 drop;
  logic                 payload_clk;

  // ITEM CONTROL
  // A cluster's first triangle is decoded in the cycle that takes its item, with the first
  // code straight from the slot and the state already at its cleared value.
  assign advance = issue_ready & (busy | item_valid);
  assign item_take = advance & ~busy;
  assign frame_token = item_take & item_frame_end;
  assign triangle = advance & ~frame_token;
  assign issue_admit = advance;
  assign last = busy ? (index == last_index) : (slot_triangle_count[slot] == 6'd1);

  assign frame_start = item_take & ~frame_open;
  assign cluster_first = triangle & ~busy;
  assign cluster_last = triangle & last;

  // STRIP RECURRENCE
  assign first_code = slot ? slot_codes[1][0] : slot_codes[0][0];
  assign code = busy ? next_code : first_code;
  assign kind = code[6:5];
  assign plus1 = saturate(new_vertex, 2'd1);
  assign plus2 = saturate(new_vertex, 2'd2);
  assign plus3 = saturate(new_vertex, 2'd3);

  always_comb begin
    case (kind)
      RESTART: begin
        triangle0 = new_vertex;
        triangle1 = plus1;
        triangle2 = plus2;
        new_vertex_next = plus3;
      end
      LEFT: begin
        triangle0 = vertex0;
        triangle1 = vertex2;
        triangle2 = new_vertex;
        new_vertex_next = plus1;
      end
      RIGHT: begin
        triangle0 = vertex2;
        triangle1 = vertex1;
        triangle2 = new_vertex;
        new_vertex_next = plus1;
      end
      default: begin
        triangle0 = vertex2;
        triangle1 = vertex1;
        triangle2 = {1'b0, code[4:0]};
        new_vertex_next = new_vertex;
      end
    endcase
  end

  // The decode state changes only with a triangle, so its flops sit behind one clock gate
  // instead of a hold mux each. The gate also opens in reset.
  mtr_clock_gate u_state_gate (
    .clk       (clk),
    .enable    (triangle | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n) begin
      slot <= 1'b0;
      busy <= 1'b0;
      index <= '0;
      last_index <= '0;
      vertex0 <= '0;
      vertex1 <= '0;
      vertex2 <= '0;
      new_vertex <= '0;
    end else if (last) begin
      slot <= ~slot;
      busy <= 1'b0;
      index <= '0;
      vertex0 <= '0;
      vertex1 <= '0;
      vertex2 <= '0;
      new_vertex <= '0;
    end else begin
      if (!busy) begin
        last_index <= slot_triangle_count[slot] - 6'd1;
      end
      busy <= 1'b1;
      index <= index + 6'd1;
      vertex0 <= triangle0;
      vertex1 <= triangle1;
      vertex2 <= triangle2;
      new_vertex <= new_vertex_next;
    end
  end

  // The fetched code is garbage after a cluster's last triangle, but is not used before the
  // next cluster's first triangle loads it again.
  always_ff @(posedge state_clk) begin
    next_code <= fetched_code;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
    end else if (item_take) begin
      frame_open <= ~item_frame_end;
    end
  end

  // The next code is fetched a cycle ahead to keep the code mux out of the recurrence. The slot
  // picks between the two fetched codes last, which keeps the slot flop's load small.
  for (genvar s = 0; s < 2; s++) begin : g_fetch
    logic [CODE_BITS-1:0] code_of_slot;

    always_comb begin
      code_of_slot = '0;
      for (int n = 0; n < MAX_TRIANGLES - 1; n++) begin
        code_of_slot = code_of_slot | (slot_codes[s][n+1] & {CODE_BITS{index == 6'(n)}});
      end
    end
  end

  assign fetched_code = slot ? g_fetch[1].code_of_slot : g_fetch[0].code_of_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
      address_frame_end <= 1'b0;
      frame_retire <= 1'b0;
    end else begin
      address_valid <= advance;
      address_frame_end <= frame_token;
      frame_retire <= frame_token;
    end
  end

  // The store position and the range check are formed here, beside the recurrence, so that
  // the next cycle holds only the store read.
  assign base = slot_base[slot];
  assign vertex_count = slot_vertex_count[slot];

  always_ff @(posedge clk) begin
    address_last <= last;
    address_slot <= slot;
    address_id_base <= slot_id_base[slot];
    address_index <= index;
    address_range_drop <= (triangle0 >= vertex_count)
                        | (triangle1 >= vertex_count)
                        | (triangle2 >= vertex_count);
    read_position0 <= {1'b0, base} + (ENTRY_BITS+1)'(triangle0[4:0]);
    read_position1 <= {1'b0, base} + (ENTRY_BITS+1)'(triangle1[4:0]);
    read_position2 <= {1'b0, base} + (ENTRY_BITS+1)'(triangle2[4:0]);
  end

  // DROP
  // Once every index is below the vertex count, and so below 32, equal positions mean equal
  // indices.
  assign drop = address_range_drop
              | (read_position0 == read_position1)
              | (read_position1 == read_position2)
              | (read_position0 == read_position2);

  // ISSUE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_frame_end <= 1'b0;
      issue_drop <= 1'b0;
      retire <= 1'b0;
    end else begin
      issue_valid <= address_valid;
      issue_frame_end <= address_frame_end;
      issue_drop <= address_valid & ~address_frame_end & drop;
      retire <= address_valid & ~address_frame_end & address_last;
    end
  end

  // Only triangles that reach setup load the payload.
  mtr_clock_gate u_payload_gate (
    .clk       (clk),
    .enable    (address_valid & ~address_frame_end & ~drop),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    issue_vertex0 <= read_vertex0;
    issue_vertex1 <= read_vertex1;
    issue_vertex2 <= read_vertex2;
    issue_anchor_x <= slot_anchor_x[address_slot];
    issue_anchor_y <= slot_anchor_y[address_slot];
    issue_anchor_z <= slot_anchor_z[address_slot];
    issue_id <= address_id_base + 32'(address_index);
    issue_bin_x <= active_bin_x;
    issue_bin_y <= active_bin_y;
    issue_enable <= active_enable;
  end

endmodule
