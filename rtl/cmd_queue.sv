// Command queue from clk_host to clk_core on a 256x32 two-port SRAM. The
// pointers cross as Gray codes, and the read side prefetches into a
// four-word register buffer so that read_data is valid in the cycle
// read_valid rises and one word can leave every cycle. Either domain's reset
// empties both sides, and each side stays not ready until it has seen both
// resets released.
module cmd_queue (
  input  logic clk_host,
  input  logic rst_host_n,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,
  output logic write_reset_n,
  input  logic write_valid,
  output logic write_ready,
  input  logic [31:0] write_data,
  output logic read_valid,
  input  logic read_ready,
  output logic [31:0] read_data
);

  localparam int PREFETCH_DEPTH = 4;

  logic both_resets_n;

  logic write_active;
  logic write_rst_n;
  logic write_clk_gated;
  logic write_enable;
  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;
  logic [8:0] write_gray;
  logic [8:0] issue_gray_synced;
  logic full;

  logic read_active;
  logic read_rst_n;
  logic read_clk_gated;
  logic [8:0] write_gray_synced;
  logic [8:0] issue_pointer;
  logic [8:0] issue_pointer_next;
  logic [8:0] issue_gray;
  logic [2:0] outstanding;
  logic issue;
  logic fetch_stage1;
  logic fetch_stage2;
  logic [31:0] sram_read_data;
  logic [2:0] buffer_head;
  logic [2:0] buffer_tail;
  logic [31:0] buffer_data [PREFETCH_DEPTH];
  logic pop;

  assign both_resets_n = rst_host_n & rst_core_n;

  // write side reset
  // The side reset is forced off in shift because its synchroniser is scanned
  // and would otherwise clear the queue registers while they shift.
  sync_2ff u_sync_write_reset (
    .clk        (clk_host),
    .rst_n      (both_resets_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .async_in   (1'b1),
    .sync_out   (write_active)
  );

  assign write_rst_n = write_active | scan_en;
  assign write_reset_n = write_rst_n;

  clock_gate u_cg_write (
    .clk        (clk_host),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (write_clk_gated)
  );

  // write pointer
  assign full = write_gray == {~issue_gray_synced[8:7], issue_gray_synced[6:0]};
  assign write_ready = write_active & ~full;
  assign write_enable = write_valid & write_ready;
  assign write_pointer_next = write_pointer + 9'd1;

  always_ff @(posedge write_clk_gated or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_sync_issue
    sync_2ff u_sync (
      .clk        (clk_host),
      .rst_n      (write_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(i + 2) % 4]),
      .async_in   (issue_gray[i]),
      .sync_out   (issue_gray_synced[i])
    );
  end

  // storage
  sram_2p_256x32 u_sram (
    .write_clk    (clk_host),
    .write_enable (write_enable),
    .write_addr   (write_pointer[7:0]),
    .write_data   (write_data),
    .read_clk     (clk_core),
    .read_enable  (issue),
    .read_addr    (issue_pointer[7:0]),
    .read_data    (sram_read_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_phase   (shift_phase[3])
  );

  // read side reset
  sync_2ff u_sync_read_reset (
    .clk        (clk_core),
    .rst_n      (both_resets_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .async_in   (1'b1),
    .sync_out   (read_active)
  );

  assign read_rst_n = read_active | scan_en;

  clock_gate u_cg_read (
    .clk        (clk_core),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (read_clk_gated)
  );

  for (genvar i = 0; i < 9; i++) begin : g_sync_write
    sync_2ff u_sync (
      .clk        (clk_core),
      .rst_n      (read_rst_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(i + 2) % 4]),
      .async_in   (write_gray[i]),
      .sync_out   (write_gray_synced[i])
    );
  end

  // prefetch issue
  // A word is counted as outstanding from its SRAM read until it leaves the
  // buffer. Four of them cover the read latency plus the buffer stage, so
  // the read side keeps up with one pop a cycle.
  assign issue = read_active & (issue_gray != write_gray_synced) & (outstanding != PREFETCH_DEPTH[2:0]);
  assign issue_pointer_next = issue_pointer + 9'd1;
  assign pop = read_valid & read_ready;

  always_ff @(posedge read_clk_gated or negedge read_rst_n) begin
    if (!read_rst_n) begin
      issue_pointer <= '0;
      issue_gray <= '0;
      outstanding <= '0;
      fetch_stage1 <= 1'b0;
      fetch_stage2 <= 1'b0;
      buffer_head <= '0;
      buffer_tail <= '0;
    end else begin
      if (issue) begin
        issue_pointer <= issue_pointer_next;
        issue_gray <= issue_pointer_next ^ (issue_pointer_next >> 1);
      end
      outstanding <= outstanding + {2'b0, issue} - {2'b0, pop};
      fetch_stage1 <= issue;
      fetch_stage2 <= fetch_stage1;
      if (fetch_stage2) begin
        buffer_tail <= buffer_tail + 3'd1;
      end
      if (pop) begin
        buffer_head <= buffer_head + 3'd1;
      end
    end
  end

  // prefetch buffer
  for (genvar i = 0; i < PREFETCH_DEPTH; i++) begin : g_buffer
    logic entry_clk;
    logic [31:0] entry;

    clock_gate u_cg_entry (
      .clk        (clk_core),
      .enable     (fetch_stage2 && buffer_tail[1:0] == 2'(i)),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[i]),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= sram_read_data;
    end

    assign buffer_data[i] = entry;
  end

  assign read_valid = buffer_head != buffer_tail;
  assign read_data = buffer_data[buffer_head[1:0]];

endmodule
