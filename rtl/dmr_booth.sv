package dmr_booth;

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

endpackage
