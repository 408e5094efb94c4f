// Tie cells of the kit for the four-state simulation of RTL that instantiates them.
module TIEHIx1_ASAP7_75t_R (
  output wire H
);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (
  output wire L
);
  assign L = 1'b0;
endmodule
