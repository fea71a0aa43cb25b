// written by hand: a module that belongs to no unit, for make unit-cells-bad
module rect_spare (a, y);
  input a;
  output y;
  sg13g2_inv_1 u_inv (
    .A(a),
    .Y(y)
  );
endmodule
module szeged_rect (a, y);
  input a;
  output y;
  \rect_spare  u_spare (
    .a(a),
    .y(y)
  );
endmodule
