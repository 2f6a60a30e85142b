// Input pad as its library function

module held_pad_in (
  output p2c,
  input  pad
);

  assign p2c = pad;

endmodule
