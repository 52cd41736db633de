// Saturation of HEADER_ERRORS and its overflow bit, from the ports, on RTL or a netlist.
`timescale 1ns/1ps

module header_errors_tb;

  localparam real CORE_PERIOD  = 0.740;
  localparam real FE_PERIOD    = 4.069;
  localparam real FE_START     = 1.117;   // keeps fe_clk edges off the core grid
  localparam int  HOLD_FE      = 12;      // fe_clk cycles a reset port is held low
  localparam int  OPEN_FE      = 40;      // fe_clk cycles allowed for ing_ready to rise
  localparam int  STALL_FE     = 200;     // fe_clk cycles a beat may wait for ing_ready
  localparam int  REPLY_CYCLES = 2000;    // core cycles allowed for a read-back response

  localparam logic [7:0]  ADDR_HEADER_ERRORS = 8'h06;
  localparam logic [63:0] NULL_PACKET        = 64'h0;
  localparam logic [63:0] UNKNOWN_TAG        = {4'hF, 60'd0};
  localparam int          FULL_COUNT         = 65535;

  // PORTS
  logic        core_clk = 1'b0;
  logic        fe_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fe_rst_n = 1'b0;
  logic        ing_valid = 1'b0;
  wire         ing_ready;
  logic [63:0] ing_data = '0;
  logic        ing_last = 1'b0;
  wire         rpt_clk;
  wire         rpt_valid;
  logic        rpt_ready = 1'b1;
  wire  [63:0] rpt_data;
  wire         rpt_last;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  prs_engine dut (
    .core_clk,
    .fe_clk,
    .core_rst_n,
    .fe_rst_n,
    .ing_valid,
    .ing_ready,
    .ing_data,
    .ing_last,
    .rpt_clk,
    .rpt_valid,
    .rpt_ready,
    .rpt_data,
    .rpt_last,
    .scan_en,
    .scan_in,
    .scan_out
  );

  // CLOCKS
  longint core_cycles;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
      if (core_clk)
        core_cycles++;
    end
  end

  initial begin
    #(FE_START);
    forever begin
      #(FE_PERIOD / 2.0);
      fe_clk = ~fe_clk;
    end
  end

  // REPORT BEATS
  // rpt_ready stays high, so a beat valid at a falling edge of rpt_clk moves
  // at the next rising one. The falling edge keeps clear of the registers.
  logic [63:0] beats [$];
  logic        lasts [$];

  always @(negedge rpt_clk) begin
    if (rpt_valid === 1'b1) begin
      beats.push_back(rpt_data);
      lasts.push_back(rpt_last);
    end
  end

  // RESULT
  int failures;
  int errors_sent;

  task automatic fail(input string message);
    failures++;
    $display("header errors: FAIL %s (%0d errors sent, %0.3f ns)", message, errors_sent, $realtime);
    $error("header errors: %s", message);
  endtask

  // INGRESS
  // ing_valid stays high from one beat to the next, so the port takes a beat
  // at every fe_clk edge while it is ready.
  task automatic offer(input logic [63:0] data);
    int waited;
    ing_valid = 1'b1;
    ing_data = data;
    ing_last = 1'b1;
    waited = 0;
    do begin
      @(posedge fe_clk);
      waited++;
    end while (ing_ready !== 1'b1 && waited < STALL_FE);
    if (ing_ready !== 1'b1) begin
      fail($sformatf("ing_ready is %b for %0d fe_clk cycles", ing_ready, STALL_FE));
      $finish;
    end
    @(negedge fe_clk);
  endtask

  task automatic idle();
    ing_valid = 1'b0;
    ing_data = '0;
    ing_last = 1'b0;
  endtask

  task automatic send_errors(input int count);
    repeat (count) begin
      offer(UNKNOWN_TAG);
      errors_sent++;
    end
    idle();
  endtask

  // READ-BACK
  // The response is awaited before the next error goes in, since it returns
  // the value held when it is formed.
  task automatic read_check(input logic [31:0] expected, input string label);
    int waited;
    beats.delete();
    lasts.delete();
    offer({4'd2, 12'd0, 40'd0, ADDR_HEADER_ERRORS});
    idle();
    waited = 0;
    while (beats.size() < 2 && waited < REPLY_CYCLES) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats.size() != 2) begin
      fail($sformatf("%s: %0d response beats after %0d core cycles", label, beats.size(), REPLY_CYCLES));
      return;
    end
    if (beats[0] !== {4'd2, 52'd0, ADDR_HEADER_ERRORS} || lasts[0] !== 1'b0 || lasts[1] !== 1'b1)
      fail($sformatf("%s: response header %h, last %b %b", label, beats[0], lasts[0], lasts[1]));
    else if (beats[1] !== {32'd0, expected})
      fail($sformatf("%s: HEADER_ERRORS reads %h, expected %h", label, beats[1][31:0], expected));
    else
      $display("header errors: %s reads %h at %0.3f ns, core cycle %0d", label, beats[1][31:0], $realtime,
               core_cycles);
  endtask

  // RESETS
  task automatic open_port();
    int waited;
    waited = 0;
    while (ing_ready !== 1'b1 && waited < OPEN_FE) begin
      @(posedge fe_clk);
      waited++;
    end
    if (ing_ready !== 1'b1) begin
      fail($sformatf("ing_ready is %b %0d fe_clk cycles after a reset", ing_ready, OPEN_FE));
      $finish;
    end
    @(negedge fe_clk);
    offer(NULL_PACKET);
    idle();
  endtask

  task automatic core_reset();
    @(posedge fe_clk);
    #(0.4 * FE_PERIOD);
    core_rst_n = 1'b0;
    repeat (HOLD_FE) @(posedge fe_clk);
    #(0.3 * FE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  // MAIN
  initial begin
    real start_ns;
    failures = 0;
    errors_sent = 0;

    repeat (HOLD_FE) @(posedge fe_clk);
    #(0.3 * FE_PERIOD);
    core_rst_n = 1'b1;
    @(posedge fe_clk);
    #(0.5 * FE_PERIOD);
    fe_rst_n = 1'b1;
    open_port();
    read_check(32'h0000_0000, "after reset");

    start_ns = $realtime;
    send_errors(FULL_COUNT);
    read_check(32'h0000_FFFF, "65535 errors");
    send_errors(1);
    read_check(32'h0001_FFFF, "65536 errors");
    send_errors(1);
    read_check(32'h0001_FFFF, "65537 errors");
    $display("header errors: %0d errors in %0.0f ns", errors_sent, $realtime - start_ns);

    core_reset();
    open_port();
    read_check(32'h0000_0000, "after a core reset");

    if (failures == 0)
      $display("header errors: pass, %0d errors, %0d core cycles", errors_sent, core_cycles);
    else
      $display("header errors: fail, %0d failures", failures);
    $finish;
  end

endmodule
