// Cell fetch of channel 0 with a second copy of each link response, taken by the
// fetch in place of the response where the response's valid is low
module fetch_responses
  import calypso_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // Reservation
  input  logic start_valid,
  input  logic [3:0] start_queue,
  input  logic [15:0] start_bytes,
  input  logic [9:0] start_cell,
  input  logic [5:0] start_offset,
  input  logic start_scan,
  input  logic [1:0] start_wait_other,
  input  logic other_done,
  input  logic [3:0] other_done_queue,
  input  logic [1:0] other_queue_valid,
  input  logic [1:0][3:0] other_queue,
  output logic fetch_done,
  output logic [3:0] fetch_done_queue,
  output logic busy,
  output logic idle,

  // Position scan
  output logic scan_done,
  output logic [3:0] scan_done_queue,
  output logic [9:0] scan_end_cell,
  output logic [5:0] scan_end_offset,
  output logic scan_end_frame_start,

  // Link reads
  output logic walk_req,
  output logic walk_ahead,
  output logic [3:0] walk_queue,
  output logic [9:0] walk_cell,
  input  logic walk_grant,
  input  logic walk_valid,
  input  logic [9:0] walk_next,
  input  logic walk_last,
  input  logic [6:0] walk_bytes,

  output logic scan_req,
  output logic scan_ahead,
  output logic [3:0] scan_queue,
  output logic [9:0] scan_cell,
  input  logic scan_grant,
  input  logic scan_valid,
  input  logic [9:0] scan_next,
  input  logic scan_last,
  input  logic [6:0] scan_bytes,

  // Stripe reads
  input  logic phase,
  output logic rd_req,
  output logic [9:0] rd_cell,
  output logic [1:0] rd_access,
  input  logic land,
  input  logic [3:0] write_waiting,
  output logic [$clog2(STRIPE_BYTES)-1:0] land_offset,
  output logic [$clog2(STRIPE_BYTES):0] land_count,
  output logic land_frame_end,
  output logic land_range_end,
  input  logic quantum_pop,

  // Cell release
  output logic release_valid,
  output logic [9:0] release_cell,
  output logic [3:0] release_queue,
  output logic release_follows,
  input  logic release_ready,

  // Other responses
  input  logic [9:0] walk_other_next,
  input  logic walk_other_last,
  input  logic [6:0] walk_other_bytes,
  input  logic [9:0] scan_other_next,
  input  logic scan_other_last,
  input  logic [6:0] scan_other_bytes
);

  logic [9:0] walk_next_taken;
  logic walk_last_taken;
  logic [6:0] walk_bytes_taken;
  logic [9:0] scan_next_taken;
  logic scan_last_taken;
  logic [6:0] scan_bytes_taken;

  assign walk_next_taken = walk_next;
  assign walk_last_taken = walk_last;
  assign walk_bytes_taken = walk_bytes;
  assign scan_next_taken = scan_next;
  assign scan_last_taken = scan_last;
  assign scan_bytes_taken = scan_bytes;

  cell_fetch #(
    .CHANNEL(0)
  ) fetch (
    .*,
    .walk_next(walk_next_taken),
    .walk_last(walk_last_taken),
    .walk_bytes(walk_bytes_taken),
    .scan_next(scan_next_taken),
    .scan_last(scan_last_taken),
    .scan_bytes(scan_bytes_taken)
  );

endmodule
