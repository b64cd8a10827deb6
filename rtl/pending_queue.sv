// Pending queue of looked-up requests that hold a lock and wait for the SRAM.
module pending_queue #(
  parameter int PQ_DEPTH = 16
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,

  // PUSH FROM THE LOOKUP
  input  logic       push,
  input  logic       push_ready,
  input  logic [5:0] push_rob,
  input  logic [3:0] push_entry,
  input  logic [3:0] push_set,
  input  logic [1:0] push_way,
  input  logic [1:0] push_sector,
  input  logic       push_half,
  input  logic       push_install,
  output logic       full,

  // OLDEST READY ENTRY
  input  logic       pop,
  output logic       any_ready,
  output logic [5:0] read_rob,
  output logic [3:0] read_entry,
  output logic [3:0] read_set,
  output logic [1:0] read_way,
  output logic [1:0] read_sector,
  output logic       read_half,
  output logic       read_install,
  output logic       rsp_want,

  // LAST FILL BEAT
  input  logic       beat_valid,
  input  logic [3:0] beat_set,
  input  logic [1:0] beat_way,
  input  logic [1:0] beat_sector
);

  localparam int PAIRS = PQ_DEPTH * (PQ_DEPTH - 1) / 2;

  logic [5:0] entry_rob     [PQ_DEPTH];
  logic [3:0] entry_entry   [PQ_DEPTH];
  logic [3:0] entry_set     [PQ_DEPTH];
  logic [1:0] entry_way     [PQ_DEPTH];
  logic [1:0] entry_sector  [PQ_DEPTH];
  logic       entry_half    [PQ_DEPTH];
  logic       entry_install [PQ_DEPTH];

  logic [PQ_DEPTH-1:0] entry_valid;
  logic [PQ_DEPTH-1:0] entry_ready;
  logic [PQ_DEPTH-1:0] waiting;        // valid and ready
  logic [PQ_DEPTH-1:0] free_select;    // lowest free entry
  logic [PQ_DEPTH-1:0] read_select;    // oldest waiting entry
  logic [PQ_DEPTH-1:0] fill_match;
  logic                last_beat;
  logic [PAIRS-1:0]    older;          // by pair of entries, first pushed before second

  // Bit of the pair (first, second), first < second.
  function automatic int pair(input int first, input int second);
    return first * PQ_DEPTH - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // FREE ENTRY
  always_comb begin
    free_select = '0;
    for (int index = PQ_DEPTH - 1; index >= 0; index--) begin
      if (!entry_valid[index]) begin
        free_select = '0;
        free_select[index] = 1'b1;
      end
    end
  end

  assign full = &entry_valid;

  // ENTRY FIELDS
  // The lowest free entry is loaded at every edge, whether or not a push comes, so
  // its clock gate enable is known early in the cycle.
  for (genvar index = 0; index < PQ_DEPTH; index++) begin : g_entry
    logic       gated_clock;
    logic [5:0] stored_rob;
    logic [3:0] stored_entry;
    logic [3:0] stored_set;
    logic [1:0] stored_way;
    logic [1:0] stored_sector;
    logic       stored_half;
    logic       stored_install;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (free_select[index] || !rst_n),
      .test_enable (scan_en),
      .gclk        (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      stored_rob <= push_rob;
      stored_entry <= push_entry;
      stored_set <= push_set;
      stored_way <= push_way;
      stored_sector <= push_sector;
      stored_half <= push_half;
      stored_install <= push_install;
    end

    assign entry_rob[index] = stored_rob;
    assign entry_entry[index] = stored_entry;
    assign entry_set[index] = stored_set;
    assign entry_way[index] = stored_way;
    assign entry_sector[index] = stored_sector;
    assign entry_half[index] = stored_half;
    assign entry_install[index] = stored_install;
  end

  // FILL MATCH
  assign last_beat = beat_valid && beat_sector == 2'd3;

  for (genvar index = 0; index < PQ_DEPTH; index++) begin : g_match
    assign fill_match[index] = last_beat && entry_set[index] == beat_set && entry_way[index] == beat_way;
  end

  // OLDEST READY ENTRY
  assign waiting = entry_valid & entry_ready;
  assign any_ready = |waiting;

  always_comb begin
    for (int index = 0; index < PQ_DEPTH; index++) begin
      read_select[index] = waiting[index];
      for (int other = 0; other < PQ_DEPTH; other++) begin
        if (other < index && waiting[other] && older[pair(other, index)]) begin
          read_select[index] = 1'b0;
        end
        if (other > index && waiting[other] && !older[pair(index, other)]) begin
          read_select[index] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    read_rob = '0;
    read_entry = '0;
    read_set = '0;
    read_way = '0;
    read_sector = '0;
    read_half = 1'b0;
    read_install = 1'b0;
    for (int index = 0; index < PQ_DEPTH; index++) begin
      read_rob = read_rob | ({6{read_select[index]}} & entry_rob[index]);
      read_entry = read_entry | ({4{read_select[index]}} & entry_entry[index]);
      read_set = read_set | ({4{read_select[index]}} & entry_set[index]);
      read_way = read_way | ({2{read_select[index]}} & entry_way[index]);
      read_sector = read_sector | ({2{read_select[index]}} & entry_sector[index]);
      read_half = read_half | (read_select[index] & entry_half[index]);
      read_install = read_install | (read_select[index] & entry_install[index]);
    end
  end

  // VALID AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_ready <= '0;
      rsp_want <= 1'b0;
    end else begin
      for (int index = 0; index < PQ_DEPTH; index++) begin
        if (push && free_select[index]) begin
          entry_valid[index] <= 1'b1;
          entry_ready[index] <= push_ready;
        end else if (pop && read_select[index]) begin
          entry_valid[index] <= 1'b0;
          entry_ready[index] <= 1'b0;
        end else if (entry_valid[index] && fill_match[index]) begin
          entry_ready[index] <= 1'b1;
        end
      end
      rsp_want <= any_ready;
    end
  end

  // AGE ORDER
  // The free entry is made the youngest at every edge. Nothing reads the order of a
  // free entry, and a push into it finds the order already right.
  always_ff @(posedge clk) begin
    for (int first = 0; first < PQ_DEPTH; first++) begin
      for (int second = first + 1; second < PQ_DEPTH; second++) begin
        if (free_select[second]) begin
          older[pair(first, second)] <= 1'b1;
        end else if (free_select[first]) begin
          older[pair(first, second)] <= 1'b0;
        end
      end
    end
  end

  // CHECKS
  push_when_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##2 ~(push && full));
  pop_without_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##2 (~pop || any_ready));

endmodule
