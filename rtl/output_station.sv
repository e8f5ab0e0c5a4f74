// Sample pin registers
module output_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [36:0] smp_data,
  input  logic        smp_dwell,
  output logic        ps_valid,
  output logic [36:0] ps_data,
  output logic        ps_dwell
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_valid <= 1'b0;
      ps_data <= '0;
      ps_dwell <= 1'b0;
    end else begin
      ps_valid <= smp_valid;
      ps_data <= smp_data;
      ps_dwell <= smp_dwell;
    end
  end

endmodule
