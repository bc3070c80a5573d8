// Transmit rate match at the tile's descriptor depth, as a top of its own.
module rate_match_tx (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rate_matched,
  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic         in_sof,
  input  logic         in_eof,
  input  logic [1:0]   in_dwords,
  input  logic         in_err,
  output logic         in_ready,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_sof,
  output logic         out_eof,
  output logic [1:0]   out_dwords,
  output logic         out_err,
  output logic [6:0]   out_rows,
  input  logic         out_ready,
  output logic         spilled,
  output logic [5:0]   frames_held,
  output logic [8:0]   rows_held,
  output logic         frame_done,
  output logic [6:0]   frame_done_rows,
  output logic         frame_done_address,
  output logic         frame_drop
);

  rate_match #(
    .RECEIVE    (1'b0),
    .DESC_DEPTH (16)
  ) u_rate_match (.*);

endmodule
