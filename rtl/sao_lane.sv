// ============================================================================
// sao_lane.sv  Edge categories and band of one sample
// ============================================================================

module sao_lane
  import sao_pkg::*;
(
  input  logic                          clk,

  input  logic [8:0][SAMPLE_WIDTH-1:0]  win_pix,
  input  logic [ERROR_WIDTH-1:0]        win_err,
  input  logic [3:0]                    win_class_ok,
  input  logic                          win_sample_ok,

  output logic [3:0][2:0]               lane_category,
  output logic [4:0]                    lane_band,
  output logic [ERROR_WIDTH-1:0]        lane_err,
  output logic                          lane_sample_ok
);

  localparam int CENTRE = 4;

  // ==========================================================================
  // Category from the two neighbour signs
  // ==========================================================================
  function automatic logic signed [2:0] compare_sign(
    input logic [SAMPLE_WIDTH-1:0] centre,
    input logic [SAMPLE_WIDTH-1:0] neighbour
  );
    logic signed [2:0] sign;
    if (centre > neighbour) begin
      sign = 3'sd1;
    end else if (centre < neighbour) begin
      sign = -3'sd1;
    end else begin
      sign = 3'sd0;
    end
    return sign;
  endfunction

  function automatic logic [2:0] edge_category(
    input logic [SAMPLE_WIDTH-1:0] centre,
    input logic [SAMPLE_WIDTH-1:0] first,
    input logic [SAMPLE_WIDTH-1:0] second
  );
    logic signed [2:0] sign_sum;
    logic [2:0]        category;
    sign_sum = compare_sign(centre, first) + compare_sign(centre, second);
    case (sign_sum)
      -3'sd2:  category = 3'd1;
      -3'sd1:  category = 3'd2;
      3'sd1:   category = 3'd3;
      3'sd2:   category = 3'd4;
      default: category = 3'd0;
    endcase
    return category;
  endfunction

  // ==========================================================================
  // Class neighbours
  // ==========================================================================
  logic [3:0][2:0] category;

  // horizontal
  assign category[0] = edge_category(win_pix[CENTRE], win_pix[3], win_pix[5]);

  // vertical
  assign category[1] = edge_category(win_pix[CENTRE], win_pix[1], win_pix[7]);

  // 135 degrees
  assign category[2] = edge_category(win_pix[CENTRE], win_pix[0], win_pix[8]);

  // 45 degrees
  assign category[3] = edge_category(win_pix[CENTRE], win_pix[2], win_pix[6]);

  // ==========================================================================
  // Lane register
  // ==========================================================================
  logic [3:0][2:0] enabled_category;

  // category 0 where a class is unusable
  for (genvar k = 0; k < 4; k++) begin : g_class
    assign enabled_category[k] = win_class_ok[k] ? category[k] : 3'd0;
  end

  always_ff @(posedge clk) begin
    lane_category  <= enabled_category;
    lane_band      <= win_pix[CENTRE][SAMPLE_WIDTH-1 -: 5];
    lane_err       <= win_err;
    lane_sample_ok <= win_sample_ok;
  end

endmodule
