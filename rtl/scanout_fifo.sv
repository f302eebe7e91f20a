// Scanout FIFO from clk_mem to clk_pix on a two-port 256x32 SRAM. Pointers
// cross as Gray codes through two flops and are decoded into a third. The read side keeps up to four
// words ahead of the SRAM's two-cycle read in flops, so video_out sees a
// first-word-fall-through port. Resets follow the same handshake as the
// bridge FIFOs, with the pixel side asking, and video_out can restart it.
module scanout_fifo (
  input  logic clk_mem,
  input  logic rst_mem_n,
  input  logic clk_pix,
  input  logic rst_pix_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [3:0] shift_phase,

  input  logic write_valid,
  input  logic [31:0] write_data,
  output logic write_live,
  output logic [8:0] write_level,

  output logic read_live,
  output logic read_valid,
  input  logic read_ready,
  output logic [31:0] read_data,
  output logic [8:0] read_level,
  input  logic read_restart
);

  function automatic logic [8:0] to_gray(input logic [8:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [8:0] from_gray(input logic [8:0] gray);
    logic [8:0] value;
    value[8] = gray[8];
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
    end
    return value;
  endfunction

  logic mem_gclk;
  logic pix_gclk;
  logic read_clear;
  logic write_clear;

  logic [8:0] write_pointer;
  logic [8:0] write_gray;
  logic [8:0] read_gray_sync;
  logic [8:0] read_pointer_seen;
  logic [8:0] write_next;

  logic [8:0] read_pointer;
  logic [8:0] read_gray;
  logic [8:0] write_gray_sync;
  logic [8:0] write_pointer_seen;
  logic [8:0] read_next;

  logic sram_read;
  logic [31:0] sram_data;
  logic [1:0] in_flight;
  logic [1:0] buffer_head;
  logic [1:0] buffer_tail;
  logic [2:0] buffer_count;
  logic [3:0][31:0] buffer;
  logic pop;

  clock_gate u_cg_mem (
    .clk        (clk_mem),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[0]),
    .gated_clk  (mem_gclk)
  );

  clock_gate u_cg_pix (
    .clk        (clk_pix),
    .enable     (1'b1),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .test_phase (shift_phase[1]),
    .gated_clk  (pix_gclk)
  );

  mem_bridge_reset u_link (
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .shift_phase (shift_phase),
    .clk_a       (clk_pix),
    .rst_a_n     (rst_pix_n),
    .a_restart   (read_restart),
    .a_live      (read_live),
    .a_clear     (read_clear),
    .clk_b       (clk_mem),
    .rst_b_n     (rst_mem_n),
    .b_release   (1'b1),
    .b_far_zero  (read_pointer_seen == '0),
    .b_live      (write_live),
    .b_clear     (write_clear)
  );

  sram_2p_256x32 u_sram (
    .write_clk    (clk_mem),
    .write_enable (write_valid && write_live),
    .write_addr   (write_pointer[7:0]),
    .write_data   (write_data),
    .read_clk     (clk_pix),
    .read_enable  (sram_read),
    .read_addr    (read_pointer[7:0]),
    .read_data    (sram_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .test_phase   (shift_phase[2])
  );

  // pointer crossing
  for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_sync
    sync_2ff u_write_to_read (
      .clk        (clk_pix),
      .rst_n      (rst_pix_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[bit_index % 4]),
      .async_in   (write_gray[bit_index]),
      .sync_out   (write_gray_sync[bit_index])
    );

    sync_2ff u_read_to_write (
      .clk        (clk_mem),
      .rst_n      (rst_mem_n),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(bit_index + 1) % 4]),
      .async_in   (read_gray[bit_index]),
      .sync_out   (read_gray_sync[bit_index])
    );
  end

  // write side
  assign write_next = write_pointer + 9'd1;
  assign write_level = write_pointer - read_pointer_seen;

  always_ff @(posedge mem_gclk or negedge rst_mem_n) begin
    if (!rst_mem_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      read_pointer_seen <= '0;
    end else begin
      read_pointer_seen <= from_gray(read_gray_sync);
      if (write_clear) begin
        write_pointer <= '0;
        write_gray <= '0;
      end else if (write_valid && write_live) begin
        write_pointer <= write_next;
        write_gray <= to_gray(write_next);
      end
    end
  end

  // read side
  assign read_next = read_pointer + 9'd1;
  assign read_level = write_pointer_seen - read_pointer;
  assign sram_read = read_live && read_level != '0 && buffer_count + {2'd0, in_flight[0]} + {2'd0, in_flight[1]} < 3'd4;
  assign read_valid = read_live && buffer_count != '0;
  assign read_data = buffer[buffer_head];
  assign pop = read_valid && read_ready;

  always_ff @(posedge pix_gclk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_pointer_seen <= '0;
    end else begin
      write_pointer_seen <= from_gray(write_gray_sync);
      if (read_clear) begin
        read_pointer <= '0;
        read_gray <= '0;
      end else if (sram_read) begin
        read_pointer <= read_next;
        read_gray <= to_gray(read_next);
      end
    end
  end

  // prefetch buffer
  always_ff @(posedge pix_gclk or negedge rst_pix_n) begin
    if (!rst_pix_n) begin
      in_flight <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else if (!read_live) begin
      in_flight <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      in_flight <= {in_flight[0], sram_read};
      if (in_flight[1]) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (pop) begin
        buffer_head <= buffer_head + 2'd1;
      end
      buffer_count <= buffer_count + {2'd0, in_flight[1]} - {2'd0, pop};
    end
  end

  for (genvar entry = 0; entry < 4; entry++) begin : g_buffer
    logic entry_clk;
    logic [31:0] entry_data;

    clock_gate u_cg_entry (
      .clk        (clk_pix),
      .enable     (in_flight[1] && buffer_tail == entry),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .test_phase (shift_phase[(entry + 3) % 4]),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= sram_data;
    end

    assign buffer[entry] = entry_data;
  end

endmodule
