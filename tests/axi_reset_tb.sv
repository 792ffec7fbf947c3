`timescale 1ns/1ps

module axi_reset_tb;

  `include "tests/block_ports.svh"

  int          errors = 0;
  int          checked = 0;

  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_WIDTH = 16'h0008;
  localparam int RESET_CYCLES = 8;

  // what a master samples at an axi_clk edge, taken 0.1 ns ahead of it
  task automatic check_now(input string when, input int edge_number);
    checked++;
    if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0) begin
      $error("%s, edge %0d of axi_rst_n low: BVALID %b RVALID %b", when, edge_number, s_axi_bvalid, s_axi_rvalid);
      errors++;
    end
  endtask

  task automatic check_next_edge(input string when, input int edge_number);
    @(posedge axi_clk);
    #1.678;
    check_now(when, edge_number);
  endtask

  // axi_rst_n falls 0.6 ns after an axi_clk edge and stays low for the minimum length
  task automatic pulse_reset(input string when);
    @(posedge axi_clk);
    #0.6;
    axi_rst_n = 1'b0;
    #1.078;
    check_now(when, 0);
    for (int edge_number = 1; edge_number < RESET_CYCLES; edge_number++)
      check_next_edge(when, edge_number);
    @(posedge axi_clk);
    #0.6;
    axi_rst_n = 1'b1;
  endtask

  task automatic wait_idle();
    repeat (16) @(posedge axi_clk);
    #0.1;
  endtask

  initial begin
    // responses held by the master, and power-up with both resets low from
    // the start, every register unknown
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    #1.678;
    check_now("power-up", 0);
    for (int edge_number = 1; edge_number < RESET_CYCLES; edge_number++)
      check_next_edge("power-up", edge_number);
    @(posedge axi_clk);
    #0.6;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_idle();

    // a read response held by RREADY low
    s_axi_araddr = ADDR_STATUS;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk iff s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk iff s_axi_rvalid);
    pulse_reset("held read response");
    wait_idle();

    // a write response held by BREADY low
    s_axi_awaddr = ADDR_WIDTH;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = 32'd1024;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    @(posedge axi_clk iff s_axi_awready && s_axi_wready);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge axi_clk iff s_axi_bvalid);
    pulse_reset("held write response");
    wait_idle();

    // the interface answers again after the reset
    s_axi_rready = 1'b1;
    s_axi_araddr = ADDR_WIDTH;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk iff s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk iff s_axi_rvalid);
    if (s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'd1024) begin
      $error("read after the resets: response %b data %0d, OKAY and 1024 expected", s_axi_rresp, s_axi_rdata);
      errors++;
    end

    if (errors == 0)
      $display("TEST PASS: %0d axi_clk edges with axi_rst_n low, BVALID and RVALID low at each", checked);
    else
      $fatal(1, "TEST FAIL: %0d of %0d edges with a response valid not low", errors, checked);
    $finish;
  end

  initial begin
    #2000;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
