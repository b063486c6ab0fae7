// Bench records

// frame as the buffer must hold it
class frame_rec;
  int id;
  int queue;
  int length;
  longint unsigned hash;
  logic [63:0] first_word;
  int status;
  int first_cycle;
  int last_cycle;
  int done_cycle;
  int cells;
  bit complete;
  bit truncated;
endclass

// accepted grant
class grant_rec;
  int id;
  int channel;
  logic [31:0] start;
  logic [31:0] finish;
  int length;
  int llid;
  int laser_cycle;
  int start_cycle;
  bit expire;
  int accept_cycle;
endclass

// envelope rebuilt from PCS words
class envelope;
  int channel;
  int queue;
  int seq;
  bit cont;
  int length;
  int header_cycle;
  int idles_before;
  byte unsigned data[$];
  int ends[$];
endclass

// occupancy read for the deferred check
class occupancy_read;
  int queue;
  int cycle;
  int bytes;
  longint delivered;
  int ordinal_seen;
  bit window_end;
endclass

// per queue state of the scoreboard
class queue_state;
  frame_rec frames[$];
  int upper_cells;
  int taken_cells;
  int partial_cells;
  int partial_cycles[$];
  int closed_cycles[$];
  int closed_cells[$];
  int next_seq;
  bit at_frame_start;
  int rebuild_length;
  longint unsigned rebuild_hash;
  logic [63:0] rebuild_first;
  int reserve_until;
  longint delivered_bytes;
  int headers_seen;
  // stream history for the occupancy check
  int hist_length[$];
  int hist_last_cycle[$];
  int hist_done_cycle[$];
  int env_length[$];
  int consumed;
  int max_ordinal_seen;
  function new();
    next_seq = 0;
    at_frame_start = 1;
    rebuild_hash = 64'hcbf29ce484222325;
    reserve_until = -1;
    max_ordinal_seen = -1;
  endfunction
endclass

// per channel state
class channel_state;
  int n;
  // PCS ready generator
  int ready_mode;
  logic [6:0] pattern;
  int ready_pct;
  int gap_pct;
  int gap_min;
  int gap_max;
  int gap_left;
  logic [7:0] ready_history;
  // grant stimuli and port model
  bit prev_valid;
  logic [31:0] prev_end;
  grant_rec pending[$];
  grant_rec burst;
  // burst parse
  bit in_burst;
  int word_index;
  int burst_length;
  int burst_sync;
  envelope env;
  int env_left;
  int env_quantum;
  int env_count;
  bit env_closed;
  int idle_run;
  int burst_idles;
  int last_take;
  int burst_end;
  int previous_end;
  int burst_first;
  int begin_lo;
  int begin_hi;
  int laser_delay;
  logic laser_last;
  // expected counters
  int accepted;
  int range_err;
  int order_err;
  int late_err;
  int expired;
  int credit_err;
  int bursts;
  int envelopes;
  // figures
  longint window_words;
  // generator
  bit gen_on;
  int gen_llids[$];
  int gen_len_min;
  int gen_len_max;
  int gen_slack_max;
  int gen_bad_pct;
  int gen_nocredit_pct;
  logic [31:0] gen_next_start;
  bit gen_next_valid;
  int gen_id;
  int gen_left;
  bit gen_back_to_back;
  function new(int index);
    n = index;
    ready_mode = 0;
    pattern = 7'b0001001;
    ready_pct = 28;
    begin_lo = 0;
    begin_hi = 12;
    laser_delay = -1;
    burst_end = -100;
    last_take = -100;
    gen_left = -1;
  endfunction
endclass
