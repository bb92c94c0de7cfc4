module dpd (a, b, y);
  input a;
  input b;
  output y;
  AND2x2_ASAP7_75t_L gate (.A(a), .B(b), .Y(y));
endmodule
