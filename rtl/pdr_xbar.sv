// Fill crossbar

module pdr_xbar (
  input  logic [511:0] fill_words,
  input  logic [63:0]  lane_map,
  output logic [511:0] lane_words
);

  // Steer one fill word onto each lane
  for (genvar lane = 0; lane < 16; lane++) begin : gen_lane
    logic [3:0] word;

    assign word = lane_map[4*lane +: 4];

    always_comb begin
      lane_words[32*lane +: 32] = '0;
      for (int index = 0; index < 16; index++) begin
        if (word == 4'(index)) begin
          lane_words[32*lane +: 32] = fill_words[32*index +: 32];
        end
      end
    end
  end

endmodule
