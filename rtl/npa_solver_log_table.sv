// Logarithm segments: B[i] = floor(1024 * log2(1 + i/16) + 0.5) and D[i] = B[i+1] - B[i]

module npa_solver_log_table (
  input  logic [3:0] segment,
  output logic [9:0] base,
  output logic [6:0] slope
);

  always_comb begin
    case (segment)
      4'd0:  {base, slope} = {10'd0, 7'd90};
      4'd1:  {base, slope} = {10'd90, 7'd84};
      4'd2:  {base, slope} = {10'd174, 7'd80};
      4'd3:  {base, slope} = {10'd254, 7'd76};
      4'd4:  {base, slope} = {10'd330, 7'd72};
      4'd5:  {base, slope} = {10'd402, 7'd68};
      4'd6:  {base, slope} = {10'd470, 7'd66};
      4'd7:  {base, slope} = {10'd536, 7'd63};
      4'd8:  {base, slope} = {10'd599, 7'd60};
      4'd9:  {base, slope} = {10'd659, 7'd58};
      4'd10: {base, slope} = {10'd717, 7'd56};
      4'd11: {base, slope} = {10'd773, 7'd54};
      4'd12: {base, slope} = {10'd827, 7'd52};
      4'd13: {base, slope} = {10'd879, 7'd50};
      4'd14: {base, slope} = {10'd929, 7'd48};
      4'd15: {base, slope} = {10'd977, 7'd47};
    endcase
  end

endmodule
