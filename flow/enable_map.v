// Registers whose synchronous reset acts only under their enable, rewritten as enable registers.
module \$_SDFFCE_PP0P_ (input C, input R, input E, input D, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E), .D(D & ~R), .Q(Q));
endmodule

module \$_SDFFCE_PP1P_ (input C, input R, input E, input D, output Q);
  \$_DFFE_PP_ _TECHMAP_REPLACE_ (.C(C), .E(E), .D(D | R), .Q(Q));
endmodule
