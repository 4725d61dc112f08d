// Version field of the ID register, one kit tie cell per bit so that a metal change can set it.
module bgu_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] value
);

  for (genvar i = 0; i < 8; i++) begin : gen_bit
    if (VALUE[i]) begin : gen_high
      TIEHIx1_ASAP7_75t_L u_tie (.H(value[i]));
    end else begin : gen_low
      TIELOx1_ASAP7_75t_L u_tie (.L(value[i]));
    end
  end

endmodule
