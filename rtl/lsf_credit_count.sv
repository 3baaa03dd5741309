// ============================================================================
// lsf_credit_count.sv : sender credit counter
// ============================================================================

module lsf_credit_count #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit,
  input  logic take,
  output logic available
);

  logic [WIDTH-1:0] count;

  assign available = (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + WIDTH'(credit) - WIDTH'(take);
    end
  end

endmodule
