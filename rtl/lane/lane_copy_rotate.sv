// Byte rotator that lines a 32-byte source window up with the destination word.
module lane_copy_rotate (
  input  logic [255:0] window,
  input  logic [4:0]   shift,      // destination byte j takes window byte (j + shift) mod 32
  output logic [127:0] rotated
);

  logic [255:0] by1;
  logic [255:0] by2;
  logic [255:0] by4;
  logic [255:0] by8;

  // ROTATE RIGHT, ONE STAGE A SHIFT BIT
  assign by1 = shift[0] ? {window[7:0], window[255:8]} : window;
  assign by2 = shift[1] ? {by1[15:0], by1[255:16]} : by1;
  assign by4 = shift[2] ? {by2[31:0], by2[255:32]} : by2;
  assign by8 = shift[3] ? {by4[63:0], by4[255:64]} : by4;
  assign rotated = shift[4] ? by8[255:128] : by8[127:0];

endmodule
