// Bank band: the 32 depth banks and the muxes that hand each tile's banks to it or the readout.
module mtr_bank_band
  import mtr_pkg::*;
(
  input  logic                                   clk,

  // TILE PORTS
  input  logic [TILES-1:0][BANKS*6-1:0]          tile_read_address,
  input  logic [TILES-1:0][BANKS-1:0]            tile_read_enable,
  input  logic [TILES-1:0][BANKS*6-1:0]          tile_write_address,
  input  logic [TILES-1:0][BANKS-1:0]            tile_write_enable,
  input  logic [TILES-1:0][BANKS*PIXEL_BITS-1:0] tile_write_data,
  output logic [TILES-1:0][BANKS*PIXEL_BITS-1:0] read_data,         // to the tile and the readout

  // READOUT
  input  logic [TILES-1:0]                       readout_owns,
  input  logic [TILES-1:0][5:0]                  readout_read_address,
  input  logic [TILES-1:0]                       readout_read_enable,
  input  logic [TILES-1:0][5:0]                  readout_write_address,
  input  logic [TILES-1:0]                       readout_write_enable
);

  localparam logic [PIXEL_BITS-1:0] CLEARED = {FAR_DEPTH, 32'h0000_0000};

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      logic                  read_enable;
      logic [5:0]            read_address;
      logic                  write_enable;
      logic [5:0]            write_address;
      logic [PIXEL_BITS-1:0] write_data;

      // OWNER MUX
      assign read_enable = readout_owns[t] ? readout_read_enable[t] : tile_read_enable[t][b];
      assign read_address = readout_owns[t] ? readout_read_address[t] : tile_read_address[t][6*b +: 6];
      assign write_enable = readout_owns[t] ? readout_write_enable[t] : tile_write_enable[t][b];
      assign write_address = readout_owns[t] ? readout_write_address[t] : tile_write_address[t][6*b +: 6];
      assign write_data = readout_owns[t] ? CLEARED : tile_write_data[t][PIXEL_BITS*b +: PIXEL_BITS];

      mtr_sram_bank u_bank (
        .clk           (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data[t][PIXEL_BITS*b +: PIXEL_BITS]),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data)
      );
    end
  end

endmodule
