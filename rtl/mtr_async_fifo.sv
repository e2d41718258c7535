// Asynchronous first-in first-out queue with Gray write pointer and storage in flops.
module mtr_async_fifo #(
  parameter int WIDTH = 47,
  parameter int DEPTH = 4
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_clear,       // holds the write pointer at zero
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_clear,        // holds the read pointer at zero
  input  logic             pop,
  output logic [WIDTH-1:0] pop_data,
  output logic             empty
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_sync;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [WIDTH-1:0]        words [DEPTH];

  // WRITE POINTER
  // The users bound the occupancy to DEPTH, so the write side needs no full flag and the read
  // pointer never crosses back.
  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // STORAGE
  generate
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] word;

      mtr_clock_gate u_gate (
        .clk       (write_clk),
        .enable    (push && (write_binary[INDEX_BITS-1:0] == INDEX_BITS'(e))),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        word <= push_data;
      end

      assign words[e] = word;
    end
  endgenerate

  // READ SIDE
  // A word is written on the edge that moves the write pointer, and the pointer takes two read
  // clocks to arrive, so the word at the read pointer is stable when read here.
  mtr_sync2 #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign read_gray = read_binary ^ (read_binary >> 1);
  assign empty = (read_gray == write_gray_sync);
  assign pop_data = words[read_binary[INDEX_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_binary <= '0;
    end else if (pop) begin
      read_binary <= read_binary + 1'b1;
    end
  end

endmodule
