`timescale 1ns / 1ps

// Host bus master on the forwarded host_clk, as the USB bridge drives it
module host_driver (
  input  logic       rst_n,
  input  logic       sample_clk,
  input  logic       host_clk,
  input  logic       host_ready,
  input  logic       host_irq,
  output logic [7:0] host_data,
  output logic       host_valid
);

  // Data and valid change 5 ns after the rising edge, inside the 0 to 9 ns input window. That is
  // also the falling edge of clk_mem, so the driver adds no simulation time step of its own.
  localparam real DRIVE_NS = 5.0;

  // gap settings, changed by the bench
  int idle_percent = 25;
  int idle_longest = 3;
  int burst_longest = 0;
  int pause_longest = 0;

  byte unsigned pending [$];
  int gap = 0;
  int burst_left = 0;
  bit irq_before = 0;
  bit reset_seen = 0;
  int release_edges = 0;

  longint bytes_sent = 0;
  int irq_count = 0;
  real irq_ns [$];
  int ready_low_edges = 0;

  initial begin
    host_valid = 0;
    host_data = '0;
  end

  task automatic fail(string text);
    $display("BENCH FAIL host bus at %0.1f ns: %s", $realtime, text);
    $fatal(1);
  endtask

  // queue a word as four bytes, low byte first
  task automatic push_word(logic [31:0] word);
    for (int lane = 0; lane < 4; lane++)
      pending.push_back(word[8 * lane +: 8]);
  endtask

  function automatic bit busy();
    return pending.size() != 0;
  endfunction

  // drop everything not yet sent, as the bridge does on a chip reset
  task automatic abort();
    pending.delete();
    host_valid = 0;
    gap = 0;
  endtask

  // offer the next byte at once, without waiting for a clock edge
  task automatic offer_now();
    if (pending.size() != 0) begin
      host_data = pending[0];
      host_valid = 1;
      gap = 0;
    end
  endtask

  task automatic choose_gap();
    if (burst_longest > 0) begin
      if (burst_left > 0)
        burst_left--;
      if (burst_left == 0) begin
        gap = $urandom_range(pause_longest);
        burst_left = $urandom_range(burst_longest, 1);
      end
      else
        gap = 0;
    end
    else if ($urandom_range(99) < idle_percent)
      gap = $urandom_range(idle_longest, 1);
    else
      gap = 0;
  endtask

  // The bus pins hold their power-up state until the chip's first reset, so
  // host_clk edges before it neither move bytes nor count host_irq.
  always @(negedge rst_n) begin
    reset_seen = 1;
    release_edges = 0;
  end

  // host_clk stops while the chip is in reset, so host_ready is watched on a bench clock there.
  // The host domain leaves reset through a two-flop synchroniser on clk_host, so host_ready must
  // also stay low at the first two rising host_clk edges after rst_n rises.
  always @(posedge sample_clk)
    if (reset_seen && !rst_n && host_ready)
      fail("host_ready high during chip reset");

  initial forever begin
    @(posedge host_clk);
    if (!reset_seen)
      continue;

    if (rst_n && release_edges < 2) begin
      if (host_ready)
        fail($sformatf("host_ready high at rising host_clk edge %0d after chip reset", release_edges + 1));
      release_edges++;
    end

    ready_low_edges = host_ready ? 0 : ready_low_edges + 1;

    if (host_valid && host_ready) begin
      void'(pending.pop_front());
      bytes_sent++;
      choose_gap();
    end

    // host_irq is one host_clk cycle per IRQ command
    if (rst_n && host_irq) begin
      if (irq_before)
        fail("host_irq high for more than one host_clk cycle");
      irq_count++;
      irq_ns.push_back($realtime);
    end
    irq_before = rst_n && host_irq;

    #(DRIVE_NS);
    if (gap > 0) begin
      gap--;
      host_valid = 0;
    end
    else if (pending.size() != 0) begin
      host_data = pending[0];
      host_valid = 1;
    end
    else
      host_valid = 0;
  end

endmodule
