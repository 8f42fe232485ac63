// Clock multiplexer wrapper

module koshi_clock_mux (
  input  logic select,
  input  logic clk0,
  input  logic clk1,
  output logic clk
);

  // The PDK has no clock multiplexer cell. select is static in every mode,
  // so a plain multiplexer cannot glitch in use.
  assign clk = select ? clk1 : clk0;

endmodule
