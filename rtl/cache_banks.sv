// Tile cache data banks. Row r of a tile sits in banks 2(r mod 4) and
// 2(r mod 4)+1, so a half-tile access uses all eight banks at one word and a
// row beat uses two. Each bank serves the bank stage first, then a refill
// beat, then a victim read.
module cache_banks (
  input  logic clk_core,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  input  logic access_valid,
  input  logic access_write,
  input  logic [8:0] access_addr,
  input  logic [511:0] access_data,
  input  logic [31:0] access_mask,
  input  logic [7:0] access_touch,
  input  logic fill_write,
  input  logic [2:0] fill_bank,
  input  logic [8:0] fill_addr,
  input  logic [63:0] fill_data,
  input  logic drain_read,
  input  logic [2:0] drain_bank,
  input  logic [8:0] drain_addr,
  output logic [7:0] bank_busy,
  output logic [511:0] bank_rdata
);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic use_fill;
    logic use_drain;
    logic enable;
    logic write;
    logic [8:0] addr;
    logic [63:0] wdata;
    logic [63:0] wmask;

    assign bank_busy[b] = access_valid && (!access_write || access_touch[b]);
    assign use_fill = fill_write && (fill_bank == 3'(b));
    assign use_drain = drain_read && (drain_bank == 3'(b));
    assign enable = bank_busy[b] || use_fill || use_drain;
    assign write = bank_busy[b] ? access_write : use_fill;
    assign addr = bank_busy[b] ? access_addr : (use_fill ? fill_addr : drain_addr);
    assign wdata = bank_busy[b] ? access_data[64 * b +: 64] : fill_data;

    always_comb begin
      for (int p = 0; p < 4; p++) begin
        wmask[16 * p +: 16] = {16{!bank_busy[b] || access_mask[4 * b + p]}};
      end
    end

    sram_1p_512x64 u_bank (
      .clk        (clk_core),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[b % 4]),
      .enable     (enable),
      .write      (write),
      .addr       (addr),
      .wdata      (wdata),
      .wmask      (wmask),
      .rdata      (bank_rdata[64 * b +: 64])
    );
  end

endmodule
