// Start-of-frame credit test of the packer, kept as its own boundary.
module credit_check (
  input  logic [5:0]  tx_frame_credits,
  input  logic [9:0]  tx_row_credits,
  input  logic        grant_valid,
  input  logic [4:0]  grant_frames,
  input  logic [8:0]  grant_rows,
  input  logic [6:0]  head_rows,        // rows(L) of the frame at the head
  input  logic        rate_matched,
  output logic        start_ok
);

  // AVAILABLE CREDITS
  logic [4:0] grant_frames_now;
  logic [8:0] grant_rows_now;

  assign grant_frames_now = grant_valid ? grant_frames : 5'd0;
  assign grant_rows_now = grant_valid ? grant_rows : 9'd0;

  logic [6:0] avail_frames;

  assign avail_frames = {1'b0, tx_frame_credits} + {2'b00, grant_frames_now};

  // Rows held plus granted, less the head frame's rows, in one sum
  logic signed [11:0] rows_margin;

  assign rows_margin = {2'b00, tx_row_credits} + {3'b000, grant_rows_now} - {5'd0, head_rows};

  // FRAME AND ROW TESTS
  // Keep the test as an OR over every bit. Revision B takes bit 0 out of it
  // and ANDs it with the inverted rate-matched flag, using spares only.
  logic frame_ok;
  logic rows_ok;

  assign frame_ok = |avail_frames;
  assign rows_ok = (rows_margin >= 0);

  assign start_ok = frame_ok & rows_ok;

  // Revision A leaves the flag at the boundary for the revision-B change
  logic unused_rate_matched;

  assign unused_rate_matched = rate_matched;

endmodule
