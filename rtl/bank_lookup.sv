// Hit, victim choice, stalls and the SRAM port choice of the bank's lookup cycle.
module bank_lookup (
  // HEAD OF THE INPUT BUFFER
  input  logic        head_valid,
  input  logic [3:0]  head_set,
  input  logic [1:0]  head_sector,
  input  logic        head_half,
  input  logic [5:0]  head_rob,
  input  logic        head_install,
  input  logic [3:0]  head_entry,
  output logic        head_pop,
  input  logic        slot_owned,

  // TAGS AND LOCKS
  input  logic [63:0] line_equal,
  input  logic [63:0] line_valid,
  input  logic [63:0] line_filling,
  input  logic [2:0]  set_lru,
  input  logic [3:0]  way_locked,
  output logic [63:0] allocate_lines,
  output logic [63:0] take_lines,       // a lock kept by the lookup
  output logic [3:0]  touch_ways,
  output logic [1:0]  touch_way,
  output logic        lock_drop,        // a plain entry reads and gives back its lock
  output logic        hit,

  // FILL BEAT
  input  logic        beat_valid,
  input  logic [3:0]  beat_set,
  input  logic [1:0]  beat_way,
  input  logic [1:0]  beat_sector,

  // PENDING QUEUE
  input  logic        queue_full,
  input  logic        queue_ready,      // some entry is ready
  input  logic [5:0]  queue_rob,        // oldest ready entry
  input  logic [3:0]  queue_entry,
  input  logic [3:0]  queue_set,
  input  logic [1:0]  queue_way,
  input  logic [1:0]  queue_sector,
  input  logic        queue_half,
  input  logic        queue_install,
  output logic        queue_push,
  output logic        queue_push_ready,
  output logic        queue_pop,

  // MISS QUEUE
  input  logic        miss_blocked,
  output logic        miss_push,

  // SRAM PORT
  output logic        ram_access,
  output logic        ram_enable,
  output logic        ram_write,
  output logic [7:0]  ram_row,

  // READ FOR THE RETURN
  output logic        read_valid,
  output logic [5:0]  read_rob,
  output logic [3:0]  read_entry,
  output logic [1:0]  read_way,
  output logic        read_half,
  output logic        read_install
);

  logic [15:0] set_select;
  logic [15:0] read_select;
  logic [63:0] line_hit_valid;
  logic [63:0] line_hit_filling;
  logic [63:0] line_read;
  logic [3:0]  hit_valid;
  logic [3:0]  hit_filling;
  logic [3:0]  read_ways;
  logic [3:0]  way_empty;
  logic        any_valid;
  logic        last_beat;
  logic [3:0]  hit_bypass;

  logic [3:0]  way_free;
  logic [3:0]  empty_free;
  logic [3:0]  first_empty;
  logic        upper_pair;
  logic        lower_way;
  logic        upper_way;
  logic [3:0]  lru_ways;
  logic [3:0]  victim_ways;

  logic        port_free;
  logic        fast_hit;
  logic        queue_room;
  logic        allocate_room;
  logic        keep_valid;           // a valid hit keeps its lock
  logic        keep_filling;         // a filling hit keeps its lock
  logic        allocate;
  logic [3:0]  allocate_ways;
  logic [7:0]  other_row;

  // HIT
  // Every line is qualified by the set before the OR over the sets. The read
  // version is also qualified by a free port, so it gives the fast hit directly.
  assign port_free = slot_owned && !beat_valid;
  assign set_select = 16'd1 << head_set;
  assign read_select = set_select & {16{head_valid && port_free}};

  for (genvar line = 0; line < 64; line++) begin : g_line
    assign line_hit_valid[line] = set_select[line / 4] && line_equal[line] && line_valid[line];
    assign line_hit_filling[line] = set_select[line / 4] && line_equal[line] && line_filling[line];
    assign line_read[line] = read_select[line / 4] && line_equal[line] && line_valid[line];
  end

  always_comb begin
    hit_valid = '0;
    hit_filling = '0;
    read_ways = '0;
    way_empty = '0;
    for (int set = 0; set < 16; set++) begin
      hit_valid = hit_valid | line_hit_valid[4*set +: 4];
      hit_filling = hit_filling | line_hit_filling[4*set +: 4];
      read_ways = read_ways | line_read[4*set +: 4];
      way_empty = way_empty | ({4{set_select[set]}} & ~line_valid[4*set +: 4] & ~line_filling[4*set +: 4]);
    end
  end

  assign any_valid = |hit_valid;
  assign hit = any_valid || (|hit_filling);
  assign fast_hit = |read_ways;
  assign last_beat = beat_valid && beat_sector == 2'd3 && beat_set == head_set;

  for (genvar way = 0; way < 4; way++) begin : g_bypass
    assign hit_bypass[way] = hit_filling[way] && last_beat && beat_way == 2'(way);
  end

  // VICTIM
  // An invalid way goes first (lowest number). Otherwise the pseudo-LRU pair and way
  // are taken, each replaced by its sibling when it has no unlocked way.
  assign way_free = ~way_locked;
  assign empty_free = way_empty & way_free;
  assign first_empty[0] = empty_free[0];
  assign first_empty[1] = empty_free[1] && !empty_free[0];
  assign first_empty[2] = empty_free[2] && !empty_free[1] && !empty_free[0];
  assign first_empty[3] = empty_free[3] && !empty_free[2] && !empty_free[1] && !empty_free[0];

  assign upper_pair = set_lru[0] ? (way_free[2] || way_free[3]) : !(way_free[0] || way_free[1]);
  assign lower_way = set_lru[1] ? way_free[1] : !way_free[0];
  assign upper_way = set_lru[2] ? way_free[3] : !way_free[2];
  assign lru_ways[0] = !upper_pair && !lower_way;
  assign lru_ways[1] = !upper_pair && lower_way;
  assign lru_ways[2] = upper_pair && !upper_way;
  assign lru_ways[3] = upper_pair && upper_way;
  assign victim_ways = (|empty_free) ? first_empty : lru_ways;

  // STALLS AND LOCKS
  // A fast hit needs no queue entry and never stalls. Every other lookup needs an
  // entry, and a miss also needs an unlocked way and room towards the miss port.
  // A plain fast hit gives its lock back in the same cycle, so it keeps none.
  assign queue_room = !queue_full;
  assign allocate_room = queue_room && !(&way_locked) && !miss_blocked;
  assign keep_valid = head_valid && (port_free ? head_install : queue_room);
  assign keep_filling = head_valid && queue_room;
  assign allocate = head_valid && !hit && allocate_room;
  assign allocate_ways = {4{allocate}} & victim_ways;

  for (genvar line = 0; line < 64; line++) begin : g_take
    assign allocate_lines[line] = allocate && set_select[line / 4] && victim_ways[line % 4];
    assign take_lines[line] = (keep_valid && line_hit_valid[line])
                            || (keep_filling && line_hit_filling[line])
                            || allocate_lines[line];
  end

  assign touch_ways = ({4{head_valid && (port_free || queue_room)}} & hit_valid)
                    | ({4{keep_filling}} & hit_filling)
                    | allocate_ways;
  assign touch_way = {touch_ways[2] || touch_ways[3], touch_ways[1] || touch_ways[3]};

  assign head_pop = |touch_ways;
  assign miss_push = allocate;
  assign queue_push = head_pop && !fast_hit;
  assign queue_push_ready = any_valid || (|hit_bypass);
  assign queue_pop = port_free && queue_ready && !fast_hit;
  assign lock_drop = queue_pop && !queue_install;

  // SRAM PORT
  // A fill beat wins the port. The lookup reads on a fast hit, else the oldest ready
  // entry. The way bits take the read ways last, as they come latest.
  assign other_row = beat_valid ? {beat_set, beat_way, beat_sector} : {queue_set, queue_way, queue_sector};
  assign ram_enable = beat_valid || fast_hit || (port_free && queue_ready);
  assign ram_access = beat_valid || (slot_owned && (head_valid || queue_ready));
  assign ram_write = beat_valid;
  assign ram_row[7:4] = fast_hit ? head_set : other_row[7:4];
  assign ram_row[3] = read_ways[2] || read_ways[3] || (other_row[3] && !read_ways[0] && !read_ways[1]);
  assign ram_row[2] = read_ways[1] || read_ways[3] || (other_row[2] && !read_ways[0] && !read_ways[2]);
  assign ram_row[1:0] = fast_hit ? head_sector : other_row[1:0];

  // RETURN FIELDS
  assign read_valid = fast_hit || queue_pop;
  assign read_rob = fast_hit ? head_rob : queue_rob;
  assign read_entry = fast_hit ? head_entry : queue_entry;
  assign read_way = fast_hit ? ram_row[3:2] : queue_way;
  assign read_half = fast_hit ? head_half : queue_half;
  assign read_install = fast_hit ? head_install : queue_install;

endmodule
