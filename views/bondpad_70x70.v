// Bond pad: metal only
module bondpad_70x70 (
  input pad
);
endmodule
