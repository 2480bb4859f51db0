`timescale 1ns/1ps

module delavan_xprop_tb;

  localparam real CORE_HALF = 3.5714;
  localparam real OUT_HALF = 4.0;
  localparam int RESET_CYCLES = 8;
  localparam int RUN_CYCLES = 800;

  logic        clk_core = 1'b0;
  logic        clk_out = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_out_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_first = 1'b0;
  logic        in_lost = 1'b0;
  logic        out_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic        bist_en = 1'b0;
  logic [3:0]  bist_sel = '0;
  logic [7:0]  bist_addr = '0;
  logic [31:0] bist_wdata = '0;
  logic        bist_we = 1'b0;
  logic        bist_re = 1'b0;

  wire         in_ready;
  wire         out_valid;
  wire [31:0]  out_data;
  wire         out_first;
  wire         out_last;
  wire [7:0]   scan_out;
  wire         bist_ready;
  wire [31:0]  bist_rdata;

  delavan dut (
    .clk_core  (clk_core),
    .clk_out   (clk_out),
    .rst_core_n(rst_core_n),
    .rst_out_n (rst_out_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_first  (in_first),
    .in_lost   (in_lost),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data),
    .out_first (out_first),
    .out_last  (out_last),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .bist_en   (bist_en),
    .bist_ready(bist_ready),
    .bist_sel  (bist_sel),
    .bist_addr (bist_addr),
    .bist_wdata(bist_wdata),
    .bist_we   (bist_we),
    .bist_re   (bist_re),
    .bist_rdata(bist_rdata)
  );

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(OUT_HALF) clk_out = ~clk_out;

  // control outputs, sampled on the rising edge of their own clock
  localparam int OUTPUTS = 5;

  function automatic string output_name(int index);
    case (index)
      0: return "in_ready";
      1: return "bist_ready";
      2: return "out_valid";
      3: return "out_first";
      default: return "out_last";
    endcase
  endfunction

  logic checking = 1'b0;
  int core_samples = 0;
  int out_samples = 0;
  int unknown[OUTPUTS];
  real first_unknown[OUTPUTS];
  int ready_cycle = -1;

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i] = 0;
      first_unknown[i] = -1.0;
    end
  end

  function automatic bit is_unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  task automatic note(int index, logic value);
    if (is_unknown(value)) begin
      if (unknown[index] == 0) begin
        first_unknown[index] = $realtime;
        $display("xprop: %s is %b at %0.3f ns", output_name(index), value, $realtime);
      end
      unknown[index]++;
    end
  endtask

  always @(posedge clk_core) begin
    if (checking) begin
      core_samples++;
      note(0, in_ready);
      note(1, bist_ready);
      if (ready_cycle < 0 && in_ready === 1'b1) ready_cycle = core_samples;
    end
  end

  always @(posedge clk_out) begin
    if (checking) begin
      out_samples++;
      note(2, out_valid);
      note(3, out_first);
      note(4, out_last);
    end
  end

  initial begin
    repeat (RESET_CYCLES) @(negedge clk_out);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_out_n = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0.3f ns", $realtime);

    repeat (RUN_CYCLES) @(negedge clk_core);
    checking = 1'b0;

    $display("xprop: samples clk_core %0d clk_out %0d", core_samples, out_samples);
    for (int i = 0; i < OUTPUTS; i++)
      $display("xprop: output %s unknown %0d first %0.3f", output_name(i), unknown[i], first_unknown[i]);
    $display("xprop: in_ready first high at clk_core cycle %0d", ready_cycle);
    $display("xprop: done");
    $finish;
  end

endmodule
