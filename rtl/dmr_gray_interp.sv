module dmr_gray_interp (
  input  logic             rank4_clk,
  input  logic             rank5_clk,
  input  logic             rank6_clk,
  input  logic             rank7_clk,
  input  logic             rank8_clk,
  input  logic             rank9_clk,
  input  logic             rank10_clk,

  input  logic [2:0][9:0]  offset,
  input  logic [2:0][15:0] recip,
  input  logic             hit,
  input  logic [2:0][6:0]  lower_correction,
  input  logic [2:0][6:0]  upper_correction,
  input  logic [2:0][11:0] lower_surface,
  input  logic [2:0][11:0] upper_surface,

  output logic [2:0][11:0] blend
);

  function automatic logic [17:0] offset_product(
    input logic [9:0] value,
    input logic [7:0] recip_half
  );
    offset_product = {8'd0, value} * {10'd0, recip_half};
  endfunction

  // f = min(4096, (d * R + 8) >> 4)
  function automatic logic [12:0] clamped_fraction(
    input logic [25:0] product
  );
    logic [21:0] rounded;
    rounded = 22'((product + 26'd8) >> 4);
    clamped_fraction = (rounded > 22'd4096) ? 13'd4096 : rounded[12:0];
  endfunction

  // radix-4 digits of an unsigned part of up to seven bits
  // {two3, one3, neg2, two2, one2, neg1, two1, one1, neg0, two0, one0}
  // the triple 111 is stored as plus zero
  function automatic logic [10:0] booth_code(
    input logic [6:0] part
  );
    logic [7:0] bits;
    bits = {part, 1'b0};
    for (int digit = 0; digit < 3; digit++) begin
      booth_code[3*digit] = bits[2*digit+1] ^ bits[2*digit];
      booth_code[3*digit+1] = (bits[2*digit+2] & ~bits[2*digit+1] & ~bits[2*digit]) | (~bits[2*digit+2] & bits[2*digit+1] & bits[2*digit]);
      booth_code[3*digit+2] = bits[2*digit+2] & ~(bits[2*digit+1] & bits[2*digit]);
    end
    // the top digit is part[6] + part[5], never negative
    booth_code[9] = part[6] ^ part[5];
    booth_code[10] = part[6] & part[5];
  endfunction

  // product modulo 2^20; a negative digit adds the complement of its
  // multiple and a one at the digit's weight
  function automatic logic [19:0] booth_product(
    input logic [19:0] value,
    input logic [10:0] code
  );
    logic [19:0] multiple;
    logic [19:0] top;
    booth_product = '0;
    for (int digit = 0; digit < 3; digit++) begin
      multiple = code[3*digit] ? value : (code[3*digit+1] ? value << 1 : 20'd0);
      booth_product += (multiple ^ {20{code[3*digit+2]}}) << (2 * digit);
      booth_product += 20'(code[3*digit+2]) << (2 * digit);
    end
    top = code[9] ? value : (code[10] ? value << 1 : 20'd0);
    booth_product += top << 6;
  endfunction

  // signed 13-bit difference by one part of the fraction, given as its Booth code
  function automatic logic [19:0] blend_product(
    input logic [12:0] difference,
    input logic [10:0] code
  );
    blend_product = booth_product({{7{difference[12]}}, difference}, code);
  endfunction

  // fraction multiply halves
  logic [2:0][17:0] fraction_low;
  logic [2:0][17:0] fraction_high;

  for (genvar ch = 0; ch < 3; ch++) begin : g_fraction_product
    assign fraction_low[ch] = offset_product(offset[ch], recip[ch][7:0]);
    assign fraction_high[ch] = offset_product(offset[ch], recip[ch][15:8]);
  end

  logic [17:0] rank4_fraction_low_r_q;
  logic [17:0] rank4_fraction_low_g_q;
  logic [17:0] rank4_fraction_low_b_q;
  logic [17:0] rank4_fraction_high_r_q;
  logic [17:0] rank4_fraction_high_g_q;
  logic [17:0] rank4_fraction_high_b_q;
  logic        rank4_hit_q;
  logic [6:0]  rank4_exc_lower_r_q;
  logic [6:0]  rank4_exc_lower_g_q;
  logic [6:0]  rank4_exc_lower_b_q;
  logic [6:0]  rank4_exc_upper_r_q;
  logic [6:0]  rank4_exc_upper_g_q;
  logic [6:0]  rank4_exc_upper_b_q;

  always_ff @(posedge rank4_clk) begin
    rank4_fraction_low_r_q <= fraction_low[0];
    rank4_fraction_low_g_q <= fraction_low[1];
    rank4_fraction_low_b_q <= fraction_low[2];
    rank4_fraction_high_r_q <= fraction_high[0];
    rank4_fraction_high_g_q <= fraction_high[1];
    rank4_fraction_high_b_q <= fraction_high[2];
    rank4_hit_q <= hit;
    rank4_exc_lower_r_q <= lower_correction[0];
    rank4_exc_lower_g_q <= lower_correction[1];
    rank4_exc_lower_b_q <= lower_correction[2];
    rank4_exc_upper_r_q <= upper_correction[0];
    rank4_exc_upper_g_q <= upper_correction[1];
    rank4_exc_upper_b_q <= upper_correction[2];
  end

  // fraction product
  logic [2:0][17:0] rank4_low;
  logic [2:0][17:0] rank4_high;
  logic [2:0][25:0] fraction_products;

  assign rank4_low = {rank4_fraction_low_b_q, rank4_fraction_low_g_q, rank4_fraction_low_r_q};
  assign rank4_high = {rank4_fraction_high_b_q, rank4_fraction_high_g_q, rank4_fraction_high_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_fraction_sum
    assign fraction_products[ch] = {rank4_high[ch], 8'd0} + {8'd0, rank4_low[ch]};
  end

  logic [25:0] rank5_fraction_product_r_q;
  logic [25:0] rank5_fraction_product_g_q;
  logic [25:0] rank5_fraction_product_b_q;
  logic        rank5_hit_q;
  logic [6:0]  rank5_exc_lower_r_q;
  logic [6:0]  rank5_exc_lower_g_q;
  logic [6:0]  rank5_exc_lower_b_q;
  logic [6:0]  rank5_exc_upper_r_q;
  logic [6:0]  rank5_exc_upper_g_q;
  logic [6:0]  rank5_exc_upper_b_q;

  always_ff @(posedge rank5_clk) begin
    rank5_fraction_product_r_q <= fraction_products[0];
    rank5_fraction_product_g_q <= fraction_products[1];
    rank5_fraction_product_b_q <= fraction_products[2];
    rank5_hit_q <= rank4_hit_q;
    rank5_exc_lower_r_q <= rank4_exc_lower_r_q;
    rank5_exc_lower_g_q <= rank4_exc_lower_g_q;
    rank5_exc_lower_b_q <= rank4_exc_lower_b_q;
    rank5_exc_upper_r_q <= rank4_exc_upper_r_q;
    rank5_exc_upper_g_q <= rank4_exc_upper_g_q;
    rank5_exc_upper_b_q <= rank4_exc_upper_b_q;
  end

  // fraction rounded and clamped
  logic [12:0] rank6_fraction_r_q;
  logic [12:0] rank6_fraction_g_q;
  logic [12:0] rank6_fraction_b_q;
  logic        rank6_hit_q;
  logic [6:0]  rank6_exc_lower_r_q;
  logic [6:0]  rank6_exc_lower_g_q;
  logic [6:0]  rank6_exc_lower_b_q;
  logic [6:0]  rank6_exc_upper_r_q;
  logic [6:0]  rank6_exc_upper_g_q;
  logic [6:0]  rank6_exc_upper_b_q;

  always_ff @(posedge rank6_clk) begin
    rank6_fraction_r_q <= clamped_fraction(rank5_fraction_product_r_q);
    rank6_fraction_g_q <= clamped_fraction(rank5_fraction_product_g_q);
    rank6_fraction_b_q <= clamped_fraction(rank5_fraction_product_b_q);
    rank6_hit_q <= rank5_hit_q;
    rank6_exc_lower_r_q <= rank5_exc_lower_r_q;
    rank6_exc_lower_g_q <= rank5_exc_lower_g_q;
    rank6_exc_lower_b_q <= rank5_exc_lower_b_q;
    rank6_exc_upper_r_q <= rank5_exc_upper_r_q;
    rank6_exc_upper_g_q <= rank5_exc_upper_g_q;
    rank6_exc_upper_b_q <= rank5_exc_upper_b_q;
  end

  // exception substitution, S = E * 16
  logic [2:0][6:0]  rank6_lower_correction;
  logic [2:0][6:0]  rank6_upper_correction;
  logic [2:0][11:0] base;
  logic [2:0][11:0] top;
  logic [2:0][12:0] difference;

  assign rank6_lower_correction = {rank6_exc_lower_b_q, rank6_exc_lower_g_q, rank6_exc_lower_r_q};
  assign rank6_upper_correction = {rank6_exc_upper_b_q, rank6_exc_upper_g_q, rank6_exc_upper_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_substitute
    assign base[ch] = rank6_hit_q ? {rank6_lower_correction[ch][6], rank6_lower_correction[ch], 4'd0} : lower_surface[ch];
    assign top[ch] = rank6_hit_q ? {rank6_upper_correction[ch][6], rank6_upper_correction[ch], 4'd0} : upper_surface[ch];
    assign difference[ch] = {top[ch][11], top[ch]} - {base[ch][11], base[ch]};
  end

  logic [11:0] rank7_base_r_q;
  logic [11:0] rank7_base_g_q;
  logic [11:0] rank7_base_b_q;
  logic [12:0] rank7_difference_r_q;
  logic [12:0] rank7_difference_g_q;
  logic [12:0] rank7_difference_b_q;
  logic [20:0] rank7_fraction_code_r_q;
  logic [20:0] rank7_fraction_code_g_q;
  logic [20:0] rank7_fraction_code_b_q;

  // The fraction parts, bits 6:0 and 12:7, are recoded here, where the path
  // is a copy, so that the multipliers of rank 8 start at their selects.
  logic [2:0][12:0] rank6_fraction;
  logic [2:0][20:0] fraction_codes;

  assign rank6_fraction = {rank6_fraction_b_q, rank6_fraction_g_q, rank6_fraction_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_code
    logic [10:0] high_code;

    assign high_code = booth_code({1'b0, rank6_fraction[ch][12:7]});
    assign fraction_codes[ch] = {high_code[9:0], booth_code(rank6_fraction[ch][6:0])};
  end

  always_ff @(posedge rank7_clk) begin
    rank7_base_r_q <= base[0];
    rank7_base_g_q <= base[1];
    rank7_base_b_q <= base[2];
    rank7_difference_r_q <= difference[0];
    rank7_difference_g_q <= difference[1];
    rank7_difference_b_q <= difference[2];
    rank7_fraction_code_r_q <= fraction_codes[0];
    rank7_fraction_code_g_q <= fraction_codes[1];
    rank7_fraction_code_b_q <= fraction_codes[2];
  end

  // blend multiply halves
  logic [2:0][12:0] rank7_difference;
  logic [2:0][20:0] rank7_fraction_code;
  logic [2:0][19:0] blend_low;
  logic [2:0][19:0] blend_high;

  assign rank7_difference = {rank7_difference_b_q, rank7_difference_g_q, rank7_difference_r_q};
  assign rank7_fraction_code = {rank7_fraction_code_b_q, rank7_fraction_code_g_q, rank7_fraction_code_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_blend_product
    assign blend_low[ch] = blend_product(rank7_difference[ch], rank7_fraction_code[ch][10:0]);
    assign blend_high[ch] = blend_product(rank7_difference[ch], {1'b0, rank7_fraction_code[ch][20:11]});
  end

  logic [19:0] rank8_blend_low_r_q;
  logic [19:0] rank8_blend_low_g_q;
  logic [19:0] rank8_blend_low_b_q;
  logic [16:0] rank8_blend_high_r_q;
  logic [16:0] rank8_blend_high_g_q;
  logic [16:0] rank8_blend_high_b_q;
  logic [11:0] rank8_base_r_q;
  logic [11:0] rank8_base_g_q;
  logic [11:0] rank8_base_b_q;

  always_ff @(posedge rank8_clk) begin
    rank8_blend_low_r_q <= blend_low[0];
    rank8_blend_low_g_q <= blend_low[1];
    rank8_blend_low_b_q <= blend_low[2];
    rank8_blend_high_r_q <= blend_high[0][16:0];
    rank8_blend_high_g_q <= blend_high[1][16:0];
    rank8_blend_high_b_q <= blend_high[2][16:0];
    rank8_base_r_q <= rank7_base_r_q;
    rank8_base_g_q <= rank7_base_g_q;
    rank8_base_b_q <= rank7_base_b_q;
  end

  // blend product, kept to 24 bits because only bits 23:12 of the rounded sum reach B
  logic [2:0][19:0] rank8_low;
  logic [2:0][16:0] rank8_high;
  logic [2:0][23:0] blend_products;

  assign rank8_low = {rank8_blend_low_b_q, rank8_blend_low_g_q, rank8_blend_low_r_q};
  assign rank8_high = {rank8_blend_high_b_q, rank8_blend_high_g_q, rank8_blend_high_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_blend_sum
    assign blend_products[ch] = {rank8_high[ch], 7'd0} + {{4{rank8_low[ch][19]}}, rank8_low[ch]};
  end

  logic [23:0] rank9_blend_product_r_q;
  logic [23:0] rank9_blend_product_g_q;
  logic [23:0] rank9_blend_product_b_q;
  logic [11:0] rank9_base_r_q;
  logic [11:0] rank9_base_g_q;
  logic [11:0] rank9_base_b_q;

  always_ff @(posedge rank9_clk) begin
    rank9_blend_product_r_q <= blend_products[0];
    rank9_blend_product_g_q <= blend_products[1];
    rank9_blend_product_b_q <= blend_products[2];
    rank9_base_r_q <= rank8_base_r_q;
    rank9_base_g_q <= rank8_base_g_q;
    rank9_base_b_q <= rank8_base_b_q;
  end

  // B = S0 + ((S1 - S0) * f + 2048) >> 12, which lies between S0 and S1
  logic [2:0][23:0] rank9_product;
  logic [2:0][11:0] rank9_base;
  logic [2:0][23:0] rounded_products;
  logic [2:0][11:0] blended;

  assign rank9_product = {rank9_blend_product_b_q, rank9_blend_product_g_q, rank9_blend_product_r_q};
  assign rank9_base = {rank9_base_b_q, rank9_base_g_q, rank9_base_r_q};

  for (genvar ch = 0; ch < 3; ch++) begin : g_blend
    assign rounded_products[ch] = rank9_product[ch] + 24'd2048;
    assign blended[ch] = rank9_base[ch] + rounded_products[ch][23:12];
  end

  logic [11:0] rank10_blend_r_q;
  logic [11:0] rank10_blend_g_q;
  logic [11:0] rank10_blend_b_q;

  always_ff @(posedge rank10_clk) begin
    rank10_blend_r_q <= blended[0];
    rank10_blend_g_q <= blended[1];
    rank10_blend_b_q <= blended[2];
  end

  assign blend = {rank10_blend_b_q, rank10_blend_g_q, rank10_blend_r_q};

endmodule
