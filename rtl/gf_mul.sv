module gf_mul (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  localparam logic [7:0] POLYNOMIAL = 8'h1D;

  function automatic logic [7:0] power_of_x(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < exponent; step++) begin
      value = {value[6:0], 1'b0} ^ (value[7] ? POLYNOMIAL : 8'h00);
    end
    return value;
  endfunction

  logic [14:0] carryless;

  // carry-less product
  always_comb begin
    carryless = '0;
    for (int i = 0; i < 8; i++) begin
      carryless = carryless ^ ({7'b0, a & {8{b[i]}}} << i);
    end
  end

  // reduction by the polynomial
  always_comb begin
    product = carryless[7:0];
    for (int k = 8; k < 15; k++) begin
      product = product ^ (power_of_x(k) & {8{carryless[k]}});
    end
  end

endmodule
