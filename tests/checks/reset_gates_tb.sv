// Clock gates closed during reset

`timescale 1ns/1ps

module reset_gates_tb;

  localparam real Period = 0.889;
  localparam int ResetCycles = 12;
  localparam int ForceHold = 4;
  localparam int RunLimit = 20000;
  localparam int AbortAfter = 1500;
  localparam int ReportLimit = 20;
  localparam string CaseFolder = "tests/cases/single";

  logic         core_clk = 1'b0;
  logic         axi_phase = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_frame = 1'b0;
  logic         disp_valid;
  logic [15:0]  disp_value;
  logic         disp_ready = 1'b1;
  logic         res_valid;
  logic [15:0]  res_disp;
  logic [16:0]  res_timing;
  logic [15:0]  res_freq;
  logic [15:0]  res_metric;
  logic         res_ready = 1'b1;
  logic         irq;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  homer_acq dut (.*);

  int    errors = 0;
  string step = "power-up";

  function automatic void fail(string message);
    errors++;
    if (errors <= ReportLimit)
      $display("reset_gates: %s: %s", step, message);
  endfunction

  function automatic void check_reset(string name, logic [1023:0] value, logic [1023:0] mask,
                                      logic [1023:0] expected);
    if ((value & mask) != expected)
      fail($sformatf("%s is %0h after a reset edge, reset value %0h", name, value & mask, expected));
  endfunction

  `include "reset_flops.svh"

  // Clock and AXI4-Lite phase
  always #(Period / 2) core_clk = ~core_clk;

  always @(posedge core_clk) begin
    #(Period / 4);
    axi_phase = ~axi_phase;
  end

  // Judge every reset flop after each edge that a domain takes in reset
  logic core_reset_edge = 1'b0;
  logic axi_reset_edge = 1'b0;
  logic axi_edge = 1'b0;
  int   core_checks = 0;
  int   axi_checks = 0;

  always @(negedge core_clk) begin
    if (core_reset_edge) begin
      check_core_reset();
      core_checks++;
    end
    if (axi_edge && axi_reset_edge) begin
      check_axi_reset();
      axi_checks++;
    end
    core_reset_edge = dut.core_rst_q == 1'b0;
    if (axi_phase)
      axi_reset_edge = dut.axi_rst_q == 1'b0;
    axi_edge = axi_phase;
  end

  // Case data
  logic [31:0]  case_words [1048];
  logic [255:0] window_beats [256];

  task automatic load_case();
    int fd;
    foreach (case_words[i]) case_words[i] = '1;
    foreach (window_beats[i]) window_beats[i] = '1;
    fd = $fopen({CaseFolder, "/case.hex"}, "r");
    if (fd == 0) begin
      $display("reset_gates: cannot open %s/case.hex", CaseFolder);
      $display("reset_gates: FAIL");
      $finish;
    end
    $fclose(fd);
    fd = $fopen({CaseFolder, "/windows.hex"}, "r");
    if (fd == 0) begin
      $display("reset_gates: cannot open %s/windows.hex", CaseFolder);
      $display("reset_gates: FAIL");
      $finish;
    end
    $fclose(fd);
    $readmemh({CaseFolder, "/case.hex"}, case_words);
    $readmemh({CaseFolder, "/windows.hex"}, window_beats, 0, 255);
    if (case_words[1] != 0 || case_words[1047] == '1 || window_beats[255] == '1) begin
      $display("reset_gates: %s must hold one hypothesis and a full window", CaseFolder);
      $display("reset_gates: FAIL");
      $finish;
    end
  endtask

  // Send random frames until a dispersion transfer and the case window after it
  logic window_armed = 1'b0;
  logic frame_window = 1'b0;
  int   beat = 0;
  int   transfers = 0;

  always @(negedge core_clk) begin
    if (disp_valid && disp_ready) begin
      window_armed <= 1'b1;
      transfers++;
    end
  end

  always @(posedge core_clk) begin
    #(Period / 4);
    if (beat == 0)
      frame_window = window_armed;
    smp_valid = 1'b1;
    smp_frame = beat == 0;
    if (frame_window)
      smp_data = window_beats[beat];
    else
      for (int word = 0; word < 8; word++) smp_data[32 * word +: 32] = $urandom;
    beat = (beat + 1) % 256;
  end

  // Register access, with the handshakes judged in the middle of the cycle before an AXI edge
  task automatic after_axi_edge();
    do @(negedge core_clk); while (!axi_phase);
    @(posedge core_clk);
    #(Period / 4);
  endtask

  task automatic register_write(logic [11:0] addr, logic [31:0] data);
    logic aw_done = 1'b0;
    logic w_done = 1'b0;
    logic b_done = 1'b0;
    after_axi_edge();
    s_axi_awaddr = addr;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    while (!b_done) begin
      do @(negedge core_clk); while (!axi_phase);
      if (s_axi_awvalid && s_axi_awready) aw_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
      if (s_axi_bvalid) b_done = 1'b1;
      @(posedge core_clk);
      #(Period / 4);
      if (aw_done) s_axi_awvalid = 1'b0;
      if (w_done) s_axi_wvalid = 1'b0;
    end
  endtask

  task automatic register_read(logic [11:0] addr, output logic [31:0] data);
    logic ar_done = 1'b0;
    logic r_done = 1'b0;
    after_axi_edge();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    while (!r_done) begin
      do @(negedge core_clk); while (!axi_phase);
      if (s_axi_arvalid && s_axi_arready) ar_done = 1'b1;
      if (s_axi_rvalid) begin
        r_done = 1'b1;
        data = s_axi_rdata;
      end
      @(posedge core_clk);
      #(Period / 4);
      if (ar_done) s_axi_arvalid = 1'b0;
    end
  endtask

  task automatic expect_register(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] data;
    register_read(addr, data);
    if (data != expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  // Reset with every unit enable forced to 0, and release the force only after the reset
  task automatic forced_reset(logic both);
    @(posedge core_clk);
    #(Period / 4);
    force_enables();
    core_rst_n = 1'b0;
    if (both) axi_rst_n = 1'b0;
    repeat (ResetCycles) @(posedge core_clk);
    #(Period / 4);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (ForceHold) @(posedge core_clk);
    #(Period / 4);
    release_enables();
    $display("reset_gates: %s: reset done, %0d core and %0d AXI reset checks so far, %0d errors",
             step, core_checks, axi_checks, errors);
  endtask

  // Check the register view of a reset design
  task automatic expect_reset_registers();
    if (disp_valid || res_valid || irq) fail("disp_valid, res_valid or irq is high after reset");
    expect_register(12'h00C, 32'h0);
    expect_register(12'h020, 32'h0);
    for (int k = 0; k < 4; k++) expect_register(12'h040 + 12'(16 * k), 32'h0);
  endtask

  // Run the case and compare the result with best candidate 0
  task automatic run_case(logic abort);
    int start_cycle;
    int cycles;
    logic [64:0] expected;
    logic [31:0] data;

    register_write(12'h010, case_words[2]);
    register_write(12'h014, case_words[3]);
    register_write(12'h018, case_words[1]);
    register_write(12'h01C, case_words[4]);
    window_armed = 1'b0;
    register_write(12'h008, 32'h1);

    cycles = 0;
    while (!(res_valid && res_ready) && cycles < RunLimit && !(abort && cycles == AbortAfter)) begin
      @(negedge core_clk);
      cycles++;
    end
    if (abort) begin
      if (cycles != AbortAfter) fail("the run ended before the core reset");
      return;
    end
    if (cycles == RunLimit) begin
      fail($sformatf("no result within %0d cycles", RunLimit));
      return;
    end
    expected = {case_words[1032][15:0], case_words[1033][16:0], case_words[1034][15:0], case_words[1035][15:0]};
    if ({res_disp, res_timing, res_freq, res_metric} != expected)
      fail($sformatf("result %0h, expected %0h", {res_disp, res_timing, res_freq, res_metric}, expected));
    else
      $display("reset_gates: %s: result matches the case after %0d cycles", step, cycles);
    @(posedge core_clk);
    #(Period / 4);
    register_read(12'h020, data);
    if (data != 32'd1) fail($sformatf("HYP_DONE reads %0d after the run", data));
    register_write(12'h00C, 32'h2);
  endtask

  initial begin
    load_case();
    force_enables();
    $display("reset_gates: %0d unit enables forced to 0 in reset, %0d core and %0d AXI reset flop bits judged",
             ForcedEnables, CoreResetBits, AxiResetBits);

    step = "power-up";
    forced_reset(1'b1);
    expect_reset_registers();
    run_case(1'b0);

    step = "core reset in mid-run";
    run_case(1'b1);
    forced_reset(1'b0);
    expect_reset_registers();
    run_case(1'b0);

    if (core_checks == 0 || axi_checks == 0) fail("no reset edge was judged");
    $display("reset_gates: %0d core and %0d AXI reset checks, %0d dispersion transfers, %0d errors",
             core_checks, axi_checks, transfers, errors);
    if (errors == 0)
      $display("reset_gates: PASS");
    else
      $display("reset_gates: FAIL");
    $finish;
  end

  initial begin
    #(Period * 80000);
    $display("reset_gates: watchdog expired");
    $display("reset_gates: FAIL");
    $finish;
  end

endmodule
