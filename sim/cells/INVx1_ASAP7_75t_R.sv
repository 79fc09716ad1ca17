// Behavioural model of the kit's inverter, for testbenches built outside sign-off

module INVx1_ASAP7_75t_R (
  input  logic A,
  output logic Y
);

  assign Y = !A;

endmodule
