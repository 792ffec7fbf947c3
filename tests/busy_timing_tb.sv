`timescale 1ns/1ps

module busy_timing_tb;

  `include "tests/block_ports.svh"

  int          errors = 0;
  longint      cycle = 0;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_WIDTH = 16'h0008;
  localparam logic [15:0] ADDR_HEIGHT = 16'h000C;
  localparam logic [15:0] ADDR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_EXCEPTION = 16'hA000;
  localparam int WIDTH = 512;
  localparam int LINE_CYCLES = 600;
  localparam int ENTRIES = 6;

  // Each outlier is read back at one offset from the clk edge that samples
  // it to the AR handshake of a STATUS read. The queue reads the next entry
  // from 2 to 4 cycles after a consumed entry, and no pass or rewind runs
  // this late in a line.
  localparam int OUTLIER_X [ENTRIES] = '{430, 460, 491, 430, 461, 490};
  localparam int OUTLIER_Y [ENTRIES] = '{0, 0, 0, 1, 1, 1};
  localparam int READ_OFFSET [ENTRIES] = '{0, 2, 3, 4, 5, 2};
  localparam bit BUSY_EXPECTED [ENTRIES] = '{0, 1, 1, 1, 0, 1};

  always @(posedge clk)
    cycle = cycle + 1;


  // bus accesses, driven after a falling clk edge
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wvalid = 1'b1;
    @(posedge axi_clk iff s_axi_awready && s_axi_wready);
    #0.1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    @(posedge axi_clk iff s_axi_bvalid);
    if (s_axi_bresp !== 2'b00) begin
      $error("write of %h to %h answered %b", data, address, s_axi_bresp);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    @(negedge clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk iff s_axi_arready);
    #0.1;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk iff s_axi_rvalid);
    data = s_axi_rdata;
  endtask

  // a STATUS read whose AR handshake is the clk edge counted as handshake_cycle
  task automatic status_read_at(input longint handshake_cycle, output logic [31:0] data);
    while (cycle < handshake_cycle - 1)
      @(negedge clk);
    if (s_axi_arready !== 1'b1 || axi_clk !== 1'b0) begin
      $error("no AR handshake possible at cycle %0d", handshake_cycle);
      errors++;
    end
    s_axi_araddr = ADDR_STATUS;
    s_axi_arvalid = 1'b1;
    @(posedge axi_clk);
    #0.1;
    s_axi_arvalid = 1'b0;
    @(posedge axi_clk iff s_axi_rvalid);
    data = s_axi_rdata;
  endtask

  // one frame of two lines, first pixel sampled at the edge counted as first_cycle
  task automatic send_frame(input longint first_cycle);
    for (int y = 0; y < 2; y++) begin
      while (cycle < first_cycle + y * LINE_CYCLES - 1)
        @(negedge clk);
      for (int x = 0; x < WIDTH; x++) begin
        pix_in_valid = 1'b1;
        pix_in_frame_start = x == 0 && y == 0;
        pix_in_line_start = x == 0;
        pix_in_data = {10'd300, 10'd500, 10'd700};
        @(negedge clk);
      end
      pix_in_valid = 1'b0;
      pix_in_frame_start = 1'b0;
      pix_in_line_start = 1'b0;
    end
  endtask

  task automatic measure_frame(input string name);
    longint first_cycle;
    logic [31:0] status;
    @(posedge axi_clk);
    #0.1;
    first_cycle = cycle + 20;
    fork
      send_frame(first_cycle);
      for (int e = 0; e < ENTRIES; e++) begin
        status_read_at(first_cycle + OUTLIER_Y[e] * LINE_CYCLES + OUTLIER_X[e] + READ_OFFSET[e], status);
        if (status[0] !== BUSY_EXPECTED[e]) begin
          $error("%s: BUSY read %b with the AR handshake %0d cycles after outlier x = %0d, y = %0d; %b expected",
                 name, status[0], READ_OFFSET[e], OUTLIER_X[e], OUTLIER_Y[e], BUSY_EXPECTED[e]);
          errors++;
        end
      end
    join
  endtask

  initial begin
    logic [31:0] status;
    int tries;

    repeat (12) @(posedge axi_clk);
    #0.6;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (12) @(posedge axi_clk);

    // one outlier an entry, corrections zero
    axi_write(ADDR_WIDTH, WIDTH);
    axi_write(ADDR_HEIGHT, 2);
    for (int e = 0; e < ENTRIES; e++) begin
      axi_write(ADDR_EXCEPTION + 16'(16 * e), 0);
      axi_write(ADDR_EXCEPTION + 16'(16 * e + 4), 0);
      axi_write(ADDR_EXCEPTION + 16'(16 * e + 8), 0);
      axi_write(ADDR_EXCEPTION + 16'(16 * e + 12), (OUTLIER_Y[e] * WIDTH + OUTLIER_X[e]) << 9);
    end
    axi_write(ADDR_COUNT, ENTRIES);
    axi_write(ADDR_CTRL, 3);
    tries = 0;
    do begin
      axi_read(ADDR_STATUS, status);
      tries++;
    end while (status[1] !== 1'b1 && tries < 200);
    if (status[1] !== 1'b1) begin
      $error("STATUS.READY never set");
      errors++;
    end

    // the first frame takes the shadow copy, the second follows a rewind
    for (int frame = 0; frame < 2; frame++) begin
      measure_frame(frame == 0 ? "first frame" : "second frame");
      repeat (100) @(negedge clk);
      axi_read(ADDR_STATUS, status);
      if (status[2:1] !== 2'b11 || status[12:8] !== 5'b00000) begin
        $error("STATUS %h after frame %0d: the frame was not corrected to its end, or the engine not ready again", status, frame);
        errors++;
      end
      repeat (400) @(negedge clk);
    end

    if (errors == 0)
      $display("TEST PASS: BUSY at %0d read offsets after outliers in two frames", 2 * ENTRIES);
    else
      $fatal(1, "TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #20000;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
