module wcb_sync (
  input  logic clk,
  input  logic rst,
  input  logic reset_value,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage <= reset_value;
      q <= reset_value;
    end else begin
      stage <= d;
      q <= stage;
    end
  end

endmodule
