module coef_generator #(
  parameter int N_ROWS = fec_pkg::N_ROWS
) (
  input  logic [4:0]             block,
  output logic [N_ROWS-1:0][7:0] coefficients
);

  // inverse of 32 + index in GF(2^8), polynomial 0x11D
  function automatic logic [7:0] inverse(input logic [4:0] index);
    case (index)
      5'd0:   inverse = 8'h6c;
      5'd1:   inverse = 8'hed;
      5'd2:   inverse = 8'h39;
      5'd3:   inverse = 8'h51;
      5'd4:   inverse = 8'h60;
      5'd5:   inverse = 8'h56;
      5'd6:   inverse = 8'h2c;
      5'd7:   inverse = 8'h8a;
      5'd8:   inverse = 8'h70;
      5'd9:   inverse = 8'hd0;
      5'd10:  inverse = 8'h1f;
      5'd11:  inverse = 8'h4a;
      5'd12:  inverse = 8'h26;
      5'd13:  inverse = 8'h8b;
      5'd14:  inverse = 8'h33;
      5'd15:  inverse = 8'h6e;
      5'd16:  inverse = 8'h48;
      5'd17:  inverse = 8'h89;
      5'd18:  inverse = 8'h6f;
      5'd19:  inverse = 8'h2e;
      5'd20:  inverse = 8'ha4;
      5'd21:  inverse = 8'hc3;
      5'd22:  inverse = 8'h40;
      5'd23:  inverse = 8'h5e;
      5'd24:  inverse = 8'h50;
      5'd25:  inverse = 8'h22;
      5'd26:  inverse = 8'hcf;
      5'd27:  inverse = 8'ha9;
      5'd28:  inverse = 8'hab;
      5'd29:  inverse = 8'h0c;
      5'd30:  inverse = 8'h15;
      5'd31:  inverse = 8'he1;
    endcase
  endfunction

  // (32 + r) + b is 32 + (r xor b) for r and b below 32
  for (genvar r = 0; r < N_ROWS; r++) begin : g_row
    assign coefficients[r] = inverse(5'(r) ^ block);
  end

endmodule
