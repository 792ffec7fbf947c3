  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [29:0] pix_in_data = '0;
  logic        pix_in_valid = 1'b0;
  logic        pix_in_line_start = 1'b0;
  logic        pix_in_frame_start = 1'b0;
  logic [35:0] pix_out_data;
  logic        pix_out_valid;
  logic        pix_out_line_start;
  logic        pix_out_frame_start;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hf;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  // axi_clk rises with every second rising edge of clk
  initial begin
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #0.444;
      clk = 1'b0;
      #0.445;
    end
  end

  albula_dmr dut (.*);
