// select must only change while both clocks are stopped; the cell pair is
// not glitch-free and carries no synchronizer.
module clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clock_0),
    .A2(select_n),
    .B1(clock_1),
    .B2(select),
    .Y (clock_out)
  );

endmodule
