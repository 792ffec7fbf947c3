module dmr_horizontal_eval #(
  parameter int GRAY_NODES = 5
) (
  input  logic                                rank2_clk,
  input  logic                                rank3_clk,
  input  logic                                rank4_clk,
  input  logic                                rank5_clk,
  input  logic                                rank6_clk,
  input  logic [5:0]                          phase,
  input  logic [2:0][GRAY_NODES-2:0]          lower_select,
  input  logic [2:0][GRAY_NODES-2:0]          upper_select,
  input  logic [2:0][48*GRAY_NODES-1:0]       window,
  output logic [2:0][11:0]                    lower_surface,
  output logic [2:0][11:0]                    upper_surface
);

  localparam int NODES = GRAY_NODES;
  localparam int WINDOW_BITS = 48 * NODES;

  // the four taps of one node out of the window, columns c to c + 3
  function automatic logic [47:0] node_taps(
    input logic [WINDOW_BITS-1:0] values,
    input logic [NODES-2:0]       select,
    input int                     first_node
  );
    node_taps = '0;
    for (int j = 0; j < 4; j++) begin
      for (int n = 0; n < NODES - 1; n++) begin
        node_taps[12*j +: 12] |= values[12*(NODES*j + n + first_node) +: 12] & {12{select[n]}};
      end
    end
  endfunction

  // signed 12-bit value by one unsigned 6-bit half of a weight
  function automatic logic [17:0] half_product(
    input logic [11:0] value,
    input logic [5:0]  weight
  );
    logic signed [17:0] extended_value;
    logic signed [17:0] extended_weight;
    extended_value = {{6{value[11]}}, value};
    extended_weight = {12'd0, weight};
    half_product = extended_value * extended_weight;
  endfunction

  // products of both nodes and four taps, node-major
  function automatic logic [143:0] channel_products(
    input logic [47:0] lower,
    input logic [47:0] upper,
    input logic [47:0] weights,
    input int          half
  );
    for (int j = 0; j < 4; j++) begin
      channel_products[18*j +: 18] = half_product(lower[12*j +: 12], weights[12*j + 6*half +: 6]);
      channel_products[18*(4 + j) +: 18] = half_product(upper[12*j +: 12], weights[12*j + 6*half +: 6]);
    end
  endfunction

  function automatic logic [19:0] low_sum(
    input logic [143:0] products,
    input int           node
  );
    low_sum = '0;
    for (int j = 0; j < 4; j++) begin
      low_sum += {{2{products[18*(4*node + j) + 17]}}, products[18*(4*node + j) +: 18]};
    end
  endfunction

  // only the low 18 bits of the upper half reach bit 23 of the sum
  function automatic logic [17:0] high_sum(
    input logic [143:0] products,
    input int           node
  );
    high_sum = '0;
    for (int j = 0; j < 4; j++) begin
      high_sum += products[18*(4*node + j) +: 18];
    end
  endfunction

  // the weights sum to 4096, so the rounded sum fits 24 bits and S is bits 23:12
  function automatic logic [11:0] surface(
    input logic [19:0] low,
    input logic [17:0] high
  );
    logic [23:0] total;
    total = {high, 6'd0} + {{4{low[19]}}, low} + 24'd2048;
    surface = 12'(total >> 12);
  endfunction

  // weight lookup
  logic [11:0] weight0;
  logic [11:0] weight1;
  logic [11:0] weight2;
  logic [11:0] weight3;
  logic [47:0] rank2_weight_q;

  dmr_basis_table u_basis (
    .phase   (phase),
    .weight0 (weight0),
    .weight1 (weight1),
    .weight2 (weight2),
    .weight3 (weight3)
  );

  always_ff @(posedge rank2_clk) begin
    rank2_weight_q <= {weight3, weight2, weight1, weight0};
  end

  // window selects
  logic [2:0][47:0] lower_taps;
  logic [2:0][47:0] upper_taps;

  for (genvar ch = 0; ch < 3; ch++) begin : g_select
    assign lower_taps[ch] = node_taps(window[ch], lower_select[ch], 0);
    assign upper_taps[ch] = node_taps(window[ch], upper_select[ch], 1);
  end

  logic [47:0] rank3_lower_r_q;
  logic [47:0] rank3_lower_g_q;
  logic [47:0] rank3_lower_b_q;
  logic [47:0] rank3_upper_r_q;
  logic [47:0] rank3_upper_g_q;
  logic [47:0] rank3_upper_b_q;
  logic [47:0] rank3_weight_r_q;
  logic [47:0] rank3_weight_g_q;
  logic [47:0] rank3_weight_b_q;

  always_ff @(posedge rank3_clk) begin
    rank3_lower_r_q <= lower_taps[0];
    rank3_lower_g_q <= lower_taps[1];
    rank3_lower_b_q <= lower_taps[2];
    rank3_upper_r_q <= upper_taps[0];
    rank3_upper_g_q <= upper_taps[1];
    rank3_upper_b_q <= upper_taps[2];
    rank3_weight_r_q <= rank2_weight_q;
    rank3_weight_g_q <= rank2_weight_q;
    rank3_weight_b_q <= rank2_weight_q;
  end

  // multiplier halves
  logic [2:0][47:0] rank3_lower;
  logic [2:0][47:0] rank3_upper;
  logic [2:0][47:0] rank3_weight;
  logic [2:0][143:0] low_products;
  logic [2:0][143:0] high_products;

  assign rank3_lower = {rank3_lower_b_q, rank3_lower_g_q, rank3_lower_r_q};
  assign rank3_upper = {rank3_upper_b_q, rank3_upper_g_q, rank3_upper_r_q};
  assign rank3_weight = {rank3_weight_b_q, rank3_weight_g_q, rank3_weight_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_product
    assign low_products[ch] = channel_products(rank3_lower[ch], rank3_upper[ch], rank3_weight[ch], 0);
    assign high_products[ch] = channel_products(rank3_lower[ch], rank3_upper[ch], rank3_weight[ch], 1);
  end

  logic [143:0] rank4_low_product_r_q;
  logic [143:0] rank4_low_product_g_q;
  logic [143:0] rank4_low_product_b_q;
  logic [143:0] rank4_high_product_r_q;
  logic [143:0] rank4_high_product_g_q;
  logic [143:0] rank4_high_product_b_q;

  always_ff @(posedge rank4_clk) begin
    rank4_low_product_r_q <= low_products[0];
    rank4_low_product_g_q <= low_products[1];
    rank4_low_product_b_q <= low_products[2];
    rank4_high_product_r_q <= high_products[0];
    rank4_high_product_g_q <= high_products[1];
    rank4_high_product_b_q <= high_products[2];
  end

  // tap sums of each half
  logic [2:0][143:0] rank4_low;
  logic [2:0][143:0] rank4_high;
  logic [2:0][39:0] low_sums;
  logic [2:0][35:0] high_sums;

  assign rank4_low = {rank4_low_product_b_q, rank4_low_product_g_q, rank4_low_product_r_q};
  assign rank4_high = {rank4_high_product_b_q, rank4_high_product_g_q, rank4_high_product_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_sum
    assign low_sums[ch] = {low_sum(rank4_low[ch], 1), low_sum(rank4_low[ch], 0)};
    assign high_sums[ch] = {high_sum(rank4_high[ch], 1), high_sum(rank4_high[ch], 0)};
  end

  logic [39:0] rank5_low_sum_r_q;
  logic [39:0] rank5_low_sum_g_q;
  logic [39:0] rank5_low_sum_b_q;
  logic [35:0] rank5_high_sum_r_q;
  logic [35:0] rank5_high_sum_g_q;
  logic [35:0] rank5_high_sum_b_q;

  always_ff @(posedge rank5_clk) begin
    rank5_low_sum_r_q <= low_sums[0];
    rank5_low_sum_g_q <= low_sums[1];
    rank5_low_sum_b_q <= low_sums[2];
    rank5_high_sum_r_q <= high_sums[0];
    rank5_high_sum_g_q <= high_sums[1];
    rank5_high_sum_b_q <= high_sums[2];
  end

  // surface values
  logic [2:0][39:0] rank5_low;
  logic [2:0][35:0] rank5_high;
  logic [2:0][11:0] lower_values;
  logic [2:0][11:0] upper_values;

  assign rank5_low = {rank5_low_sum_b_q, rank5_low_sum_g_q, rank5_low_sum_r_q};
  assign rank5_high = {rank5_high_sum_b_q, rank5_high_sum_g_q, rank5_high_sum_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_surface
    assign lower_values[ch] = surface(rank5_low[ch][19:0], rank5_high[ch][17:0]);
    assign upper_values[ch] = surface(rank5_low[ch][39:20], rank5_high[ch][35:18]);
  end

  logic [11:0] rank6_lower_surface_r_q;
  logic [11:0] rank6_lower_surface_g_q;
  logic [11:0] rank6_lower_surface_b_q;
  logic [11:0] rank6_upper_surface_r_q;
  logic [11:0] rank6_upper_surface_g_q;
  logic [11:0] rank6_upper_surface_b_q;

  always_ff @(posedge rank6_clk) begin
    rank6_lower_surface_r_q <= lower_values[0];
    rank6_lower_surface_g_q <= lower_values[1];
    rank6_lower_surface_b_q <= lower_values[2];
    rank6_upper_surface_r_q <= upper_values[0];
    rank6_upper_surface_g_q <= upper_values[1];
    rank6_upper_surface_b_q <= upper_values[2];
  end

  assign lower_surface = {rank6_lower_surface_b_q, rank6_lower_surface_g_q, rank6_lower_surface_r_q};
  assign upper_surface = {rank6_upper_surface_b_q, rank6_upper_surface_g_q, rank6_upper_surface_r_q};

endmodule
