// Frame-buffer bus stage

module scl_dma_stage (
    input  logic         clk,
    input  logic [543:0] data_in,
    output logic [543:0] data_out
);

  // No reset, so a reset elsewhere never drops a beat
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
