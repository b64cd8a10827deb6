// L0 quad buffer with twelve fully associative entries and true LRU.
module l0_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         l0_enable,
  input  logic         clear,

  input  logic         request_valid,
  input  logic [39:0]  request_line,
  input  logic [2:0]   request_quad,
  input  logic [5:0]   request_rob,
  output logic         request_take,

  input  logic         lookup_take,
  output logic         lookup_valid,
  output logic         lookup_hit,
  output logic         lookup_install,
  output logic [3:0]   lookup_entry,
  output logic [39:0]  lookup_line,
  output logic [2:0]   lookup_quad,
  output logic [5:0]   lookup_rob,
  output logic [127:0] hit_data,
  output logic [3:0]   hit_entry,

  input  logic [3:0]   delay_entry,
  output logic [127:0] delay_data,

  output logic [3:0]   release_valid,
  output logic [3:0]   release_set,
  output logic [1:0]   release_way,

  input  logic         install_valid,
  input  logic [3:0]   install_entry,
  input  logic [1:0]   install_way,
  input  logic [127:0] install_data
);

  localparam int ENTRIES = 12;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  function automatic int pair_index(int first, int second);
    return first * (2 * ENTRIES - first - 1) / 2 + second - first - 1;
  endfunction

  // ENTRIES
  logic [39:0]        entry_line [ENTRIES];
  logic [2:0]         entry_quad [ENTRIES];
  logic [1:0]         entry_way [ENTRIES];
  logic [127:0]       entry_data [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_pending;
  logic [PAIRS-1:0]   entry_older;                // the lower entry of the pair was used first
  logic [ENTRIES-1:0] older_than [ENTRIES];

  // LOOKUP
  logic [ENTRIES-1:0] set_match;
  logic [ENTRIES-1:0] tag_match;
  logic [ENTRIES-1:0] quad_match;
  logic [ENTRIES-1:0] entry_held;
  logic [ENTRIES-1:0] present;
  logic [ENTRIES-1:0] hit_select;
  logic [ENTRIES-1:0] same_set_other;
  logic [ENTRIES-1:0] free_entries;
  logic [ENTRIES-1:0] candidates;
  logic [ENTRIES-1:0] victim;
  logic [3:0]         victim_entry;
  logic [5:0]         victim_bank_set;
  logic [1:0]         victim_way;
  logic [3:0]         other_count;
  logic               victim_in_set;
  logic               set_room;
  logic               allocate;
  logic               allocate_take;
  logic [ENTRIES-1:0] touch;
  logic [ENTRIES-1:0] lookup_select;

  // AGE ORDER
  for (genvar first = 0; first < ENTRIES; first++) begin : g_order_row
    for (genvar second = 0; second < ENTRIES; second++) begin : g_order_column
      if (first < second) begin : g_below
        assign older_than[first][second] = entry_older[pair_index(first, second)];
      end else if (first > second) begin : g_above
        assign older_than[first][second] = !entry_older[pair_index(second, first)];
      end else begin : g_self
        assign older_than[first][second] = 1'b1;
      end
    end
  end

  // COMPARE
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      set_match[entry] = entry_line[entry][5:0] == request_line[5:0];
      tag_match[entry] = entry_line[entry][39:6] == request_line[39:6];
      quad_match[entry] = entry_quad[entry] == request_quad;
    end
  end

  assign entry_held = entry_valid | entry_pending;
  assign present = entry_held & set_match & tag_match & quad_match;
  assign hit_select = present & entry_valid & {ENTRIES{l0_enable}};
  assign same_set_other = entry_held & set_match & ~tag_match;

  // VICTIM
  assign free_entries = ~entry_held;
  assign candidates = (|free_entries) ? free_entries : entry_valid;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim[entry] = candidates[entry] & (&(older_than[entry] | ~candidates));
    end
  end

  always_comb begin
    victim_entry = '0;
    victim_bank_set = '0;
    victim_way = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      victim_entry = victim_entry | ({4{victim[entry]}} & 4'(entry));
      victim_bank_set = victim_bank_set | ({6{victim[entry]}} & entry_line[entry][5:0]);
      victim_way = victim_way | ({2{victim[entry]}} & entry_way[entry]);
    end
  end

  // ALLOCATION
  // At most three lines of one L1 set may be held, so the fourth way always drains
  always_comb begin
    other_count = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      other_count = other_count + 4'(same_set_other[entry]);
    end
  end

  assign victim_in_set = |(same_set_other & victim);
  assign set_room = (other_count <= 4'd2) | ((other_count == 4'd3) & victim_in_set);
  assign allocate = l0_enable & !(|present) & (|candidates) & set_room;

  assign request_take = request_valid & (!lookup_valid | lookup_take);
  assign allocate_take = request_take & allocate;
  assign touch = allocate_take ? victim : ({ENTRIES{request_take}} & hit_select);

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      entry_pending <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (allocate_take && victim[entry]) begin
          entry_valid[entry] <= 1'b0;
          entry_pending[entry] <= 1'b1;
        end else if (install_valid && install_entry == 4'(entry)) begin
          entry_valid[entry] <= 1'b1;
          entry_pending[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_older <= '1;
    end else begin
      for (int first = 0; first < ENTRIES; first++) begin
        for (int second = first + 1; second < ENTRIES; second++) begin
          if (touch[first]) begin
            entry_older[pair_index(first, second)] <= 1'b0;
          end else if (touch[second]) begin
            entry_older[pair_index(first, second)] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic         address_clk;
    logic         data_clk;
    logic [39:0]  line;
    logic [2:0]   quad;
    logic [1:0]   way;
    logic [127:0] data;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      ((allocate_take & victim[entry]) | !rst_n),
      .test_enable (scan_en),
      .gclk        (address_clk)
    );

    always_ff @(posedge address_clk) begin
      line <= request_line;
      quad <= request_quad;
    end

    clock_gate u_data_gate (
      .clk         (clk),
      .enable      ((install_valid & (install_entry == 4'(entry))) | !rst_n),
      .test_enable (scan_en),
      .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= install_data;
      way <= install_way;
    end

    assign entry_line[entry] = line;
    assign entry_quad[entry] = quad;
    assign entry_way[entry] = way;
    assign entry_data[entry] = data;
  end

  // LOOKUP REGISTER
  logic lookup_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= request_take | (lookup_valid & !lookup_take);
    end
  end

  clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (request_take | !rst_n),
    .test_enable (scan_en),
    .gclk        (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_hit <= |hit_select;
    lookup_select <= hit_select;
    lookup_install <= allocate;
    lookup_entry <= victim_entry;
    lookup_line <= request_line;
    lookup_quad <= request_quad;
    lookup_rob <= request_rob;
  end

  always_comb begin
    hit_data = '0;
    hit_entry = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      hit_data = hit_data | ({128{lookup_select[entry]}} & entry_data[entry]);
      hit_entry = hit_entry | ({4{lookup_select[entry]}} & 4'(entry));
    end
  end

  // DELAYED HIT READ
  // Only a younger request can install another line into the hit entry, eight edges or more
  // after this hit is dispatched, so the entry still holds the quad six edges after it
  always_comb begin
    delay_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      delay_data = delay_data | ({128{delay_entry == 4'(entry)}} & entry_data[entry]);
    end
  end

  // RELEASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        release_valid[bank] <= allocate_take & (|(victim & entry_valid)) & (victim_bank_set[1:0] == 2'(bank));
      end
    end
  end

  always_ff @(posedge clk) begin
    release_set <= victim_bank_set[5:2];
    release_way <= victim_way;
  end

endmodule
