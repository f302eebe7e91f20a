// Four-state reset check of the synthesised fbd_chip: every output pin must be
// known while rst_n is low and at every clock edge from its release on.
`timescale 1ns/1ps
module fbd_reset_tb;

  localparam real CORE_HALF_NS = 4.1665;
  localparam real MEM_HALF_NS = 5.0;
  localparam real PIX_HALF_NS = 6.734;
  localparam real RESET_NS = 3000.0;
  localparam real IN_RESET_FROM_NS = 1000.0;
  localparam real AFTER_RELEASE_NS = 8000.0;

  logic clk_core = 1'bx;
  logic clk_mem = 1'bx;
  logic clk_pix = 1'bx;
  logic rst_n = 1'bx;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] host_data = 8'h00;
  logic host_valid = 1'b0;

  wire host_ready;
  wire host_irq;
  wire host_clk;
  wire [15:0] sdram_dq;
  wire sdram_clk;
  wire [11:0] sdram_a;
  wire [1:0] sdram_ba;
  wire sdram_cs_n;
  wire sdram_ras_n;
  wire sdram_cas_n;
  wire sdram_we_n;
  wire sdram_cke;
  wire sdram_dqm;
  wire [5:0] video_r;
  wire [5:0] video_g;
  wire [5:0] video_b;
  wire video_hsync;
  wire video_vsync;
  wire video_de;
  wire video_clk;

  // weak pull-downs stand in for the board's bus keepers
  assign (weak0, weak1) sdram_dq = 16'h0000;

  fbd_chip dut (.*);

  // clocks
  // Every clock and rst_n starts unknown, and the clocks start at unrelated
  // phases, so nothing in the netlist begins from a known value.
  initial begin
    #1.3;
    clk_core = 1'b0;
    forever #(CORE_HALF_NS) clk_core = ~clk_core;
  end

  initial begin
    #2.7;
    clk_mem = 1'b0;
    forever #(MEM_HALF_NS) clk_mem = ~clk_mem;
  end

  initial begin
    #4.1;
    clk_pix = 1'b0;
    forever #(PIX_HALF_NS) clk_pix = ~clk_pix;
  end

  // sampling
  // Each domain's outputs are sampled a quarter period after every edge of
  // its clock, away from the edges on which they change. The memory domain
  // takes the SDRAM pins (launched on falling edges), the host bus, whose
  // clock is clk_mem divided by two, and both forwarded clocks.
  bit sampling = 0;
  bit released = 0;
  real release_ns;
  int samples_in_reset = 0;
  int samples_after = 0;
  int unknown_in_reset = 0;
  int unknown_after = 0;
  int unknown_pins = 0;
  real first_unknown_ns = -1.0;

  string listing;
  int unknown_bits;

  // pin by pin, so that a sample names its unknown outputs
  task automatic look(string name, logic [15:0] value, int width);
    for (int bit_index = width - 1; bit_index >= 0; bit_index--)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        unknown_bits++;
        if (width > 1)
          listing = {listing, " ", name, $sformatf("[%0d]=%b", bit_index, value[bit_index])};
        else
          listing = {listing, " ", name, $sformatf("=%b", value[bit_index])};
      end
  endtask

  task automatic record(string domain);
    if (released)
      samples_after++;
    else
      samples_in_reset++;
    if (unknown_bits == 0)
      return;

    unknown_pins += unknown_bits;
    if (first_unknown_ns < 0.0)
      first_unknown_ns = $realtime;
    if (released) begin
      unknown_after++;
      if (unknown_after <= 10)
        $display("unknown output after reset at %0.2f ns (%0.2f ns after release, %s):%s", $realtime,
                 $realtime - release_ns, domain, listing);
    end
    else begin
      unknown_in_reset++;
      if (unknown_in_reset <= 10)
        $display("unknown output in reset at %0.2f ns (%s):%s", $realtime, domain, listing);
    end
  endtask

  // commands on the SDRAM pins after the release, to show how far into the
  // initialisation the samples reach, once each at the sample after a rising
  // clk_mem edge
  int commands_after = 0;

  task automatic note_command();
    string name;

    if (!released || clk_mem !== 1'b1 || sdram_cs_n !== 1'b0 || $isunknown({sdram_ras_n, sdram_cas_n, sdram_we_n}))
      return;
    case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
      3'b011: name = "ACTIVE";
      3'b101: name = "READ";
      3'b100: name = "WRITE";
      3'b010: name = "PRECHARGE";
      3'b001: name = "AUTO REFRESH";
      3'b000: name = "LOAD MODE";
      default: return;
    endcase
    commands_after++;
    if (commands_after <= 10)
      $display("SDRAM command at %0.2f ns (%0.2f ns after release): %s, a[10] %b", $realtime, $realtime - release_ns,
               name, sdram_a[10]);
  endtask

  task automatic sample_memory();
    note_command();
    listing = "";
    unknown_bits = 0;
    look("sdram_cs_n", sdram_cs_n, 1);
    look("sdram_ras_n", sdram_ras_n, 1);
    look("sdram_cas_n", sdram_cas_n, 1);
    look("sdram_we_n", sdram_we_n, 1);
    look("sdram_cke", sdram_cke, 1);
    look("sdram_dqm", sdram_dqm, 1);
    look("sdram_ba", sdram_ba, 2);
    look("sdram_a", sdram_a, 12);
    look("sdram_dq", sdram_dq, 16);
    look("sdram_clk", sdram_clk, 1);
    look("host_clk", host_clk, 1);
    look("host_ready", host_ready, 1);
    look("host_irq", host_irq, 1);
    record("clk_mem");
  endtask

  task automatic sample_pixel();
    listing = "";
    unknown_bits = 0;
    look("video_r", video_r, 6);
    look("video_g", video_g, 6);
    look("video_b", video_b, 6);
    look("video_hsync", video_hsync, 1);
    look("video_vsync", video_vsync, 1);
    look("video_de", video_de, 1);
    look("video_clk", video_clk, 1);
    record("clk_pix");
  endtask

  always @(clk_mem)
    if (sampling && !$isunknown(clk_mem)) begin
      #(MEM_HALF_NS / 2.0);
      sample_memory();
    end

  always @(clk_pix)
    if (sampling && !$isunknown(clk_pix)) begin
      #(PIX_HALF_NS / 2.0);
      sample_pixel();
    end

  // reset, release and the first microseconds of the SDRAM initialisation
  // The release comes 3 ns after a clk_mem edge, as the board's reset does.
  initial begin
    #20;
    rst_n = 1'b0;
    #(IN_RESET_FROM_NS - 20.0);
    sampling = 1;
    #(RESET_NS - IN_RESET_FROM_NS);
    @(posedge clk_mem);
    #3;
    rst_n = 1'b1;
    released = 1;
    release_ns = $realtime;
    #(AFTER_RELEASE_NS);
    sampling = 0;

    $display("%0d samples in reset and %0d in the %0.1f us after release; %0d and %0d of them with an unknown output, %0d unknown pin values in all",
             samples_in_reset, samples_after, AFTER_RELEASE_NS / 1000.0, unknown_in_reset, unknown_after, unknown_pins);
    if (samples_in_reset == 0 || samples_after == 0)
      $display("RESET CHECK FAIL: no samples taken");
    else if (unknown_in_reset + unknown_after == 0)
      $display("RESET CHECK PASS");
    else
      $display("RESET CHECK FAIL: first unknown output at %0.2f ns", first_unknown_ns);
    $finish;
  end

endmodule
