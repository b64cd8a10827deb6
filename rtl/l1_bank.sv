// One L1 bank with its tags, line locks, pending and miss queues and four SRAM slices.
module l1_bank #(
  parameter int PQ_DEPTH = 24,
  parameter int IB_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,

  // DISPATCH
  input  logic         dsp_valid,
  input  logic         dsp_grant,
  input  logic [33:0]  dsp_tag,
  input  logic [3:0]   dsp_set,
  input  logic [1:0]   dsp_sector,
  input  logic         dsp_half,
  input  logic [5:0]   dsp_rob,
  input  logic         dsp_install,
  input  logic [3:0]   dsp_entry,
  output logic         dsp_credit,

  // RELEASE AND INVALIDATE
  input  logic         rel_valid,
  input  logic [3:0]   rel_set,
  input  logic [1:0]   rel_way,
  input  logic         inv_valid,

  // FILL
  input  logic         fill_valid,
  input  logic [3:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [1:0]   fill_sector,
  input  logic [255:0] fill_data,

  // RETURN
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [5:0]   rsp_rob,
  output logic         rsp_half,
  output logic         rsp_install,
  output logic [3:0]   rsp_entry,
  output logic [1:0]   rsp_way,
  output logic         rsp_want,

  // MISS
  output logic         mreq_valid,
  output logic [33:0]  mreq_tag,
  output logic [3:0]   mreq_set,
  output logic [1:0]   mreq_way,
  input  logic         mreq_credit,

  // COUNTERS
  output logic         cnt_hit,
  output logic         cnt_miss
);

  // INTERNAL SIGNALS
  logic         reset_n;

  logic         head_valid;
  logic [33:0]  head_tag;
  logic [3:0]   head_set;
  logic [1:0]   head_sector;
  logic         head_half;
  logic [5:0]   head_rob;
  logic         head_install;
  logic [3:0]   head_entry;
  logic         head_pop;
  logic         slot_owned;
  logic         release_valid;
  logic [3:0]   release_set;
  logic [1:0]   release_way;
  logic         invalidate;
  logic         beat_valid;
  logic [3:0]   beat_set;
  logic [1:0]   beat_way;
  logic [1:0]   beat_sector;
  logic [255:0] beat_data;

  logic [63:0]  line_equal;
  logic [63:0]  line_valid;
  logic [63:0]  line_filling;
  logic [2:0]   set_lru;
  logic [3:0]   way_locked;
  logic [63:0]  allocate_lines;
  logic [63:0]  take_lines;
  logic [3:0]   touch_ways;
  logic [1:0]   touch_way;
  logic         lock_drop;
  logic         hit;

  logic         queue_full;
  logic         queue_ready;
  logic [5:0]   queue_rob;
  logic [3:0]   queue_entry;
  logic [3:0]   queue_set;
  logic [1:0]   queue_way;
  logic [1:0]   queue_sector;
  logic         queue_half;
  logic         queue_install;
  logic         queue_push;
  logic         queue_push_ready;
  logic         queue_pop;

  logic         miss_blocked;
  logic         miss_push;

  logic         ram_access;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_row;
  logic [255:0] ram_data;
  logic         read_valid;
  logic [5:0]   read_rob;
  logic [3:0]   read_entry;
  logic [1:0]   read_way;
  logic         read_half;
  logic         read_install;

  // Chains are stitched in layout.
  assign scan_out = 2'b00;

  // RESET
  // The port is registered once more, as every input, and the copy fans out to the
  // whole bank. The bank leaves reset one edge after the port does.
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // INPUT BUFFER AND INPUT REGISTERS
  bank_input #(
    .IB_DEPTH (IB_DEPTH)
  ) u_input (
    .clk           (clk),
    .rst_n         (reset_n),
    .dsp_valid     (dsp_valid),
    .dsp_grant     (dsp_grant),
    .dsp_tag       (dsp_tag),
    .dsp_set       (dsp_set),
    .dsp_sector    (dsp_sector),
    .dsp_half      (dsp_half),
    .dsp_rob       (dsp_rob),
    .dsp_install   (dsp_install),
    .dsp_entry     (dsp_entry),
    .dsp_credit    (dsp_credit),
    .rel_valid     (rel_valid),
    .rel_set       (rel_set),
    .rel_way       (rel_way),
    .inv_valid     (inv_valid),
    .fill_valid    (fill_valid),
    .fill_set      (fill_set),
    .fill_way      (fill_way),
    .fill_sector   (fill_sector),
    .fill_data     (fill_data),
    .head_valid    (head_valid),
    .head_tag      (head_tag),
    .head_set      (head_set),
    .head_sector   (head_sector),
    .head_half     (head_half),
    .head_rob      (head_rob),
    .head_install  (head_install),
    .head_entry    (head_entry),
    .head_pop      (head_pop),
    .slot_owned    (slot_owned),
    .release_valid (release_valid),
    .release_set   (release_set),
    .release_way   (release_way),
    .invalidate    (invalidate),
    .beat_valid    (beat_valid),
    .beat_set      (beat_set),
    .beat_way      (beat_way),
    .beat_sector   (beat_sector),
    .beat_data     (beat_data)
  );

  // TAGS AND LOCKS
  bank_tags u_tags (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .lookup_set     (head_set),
    .lookup_tag     (head_tag),
    .line_equal     (line_equal),
    .line_valid     (line_valid),
    .line_filling   (line_filling),
    .set_lru        (set_lru),
    .allocate_lines (allocate_lines),
    .touch_ways     (touch_ways),
    .fill_done      (beat_valid && beat_sector == 2'd3),
    .fill_set       (beat_set),
    .fill_way       (beat_way),
    .invalidate     (invalidate)
  );

  lock_counters u_locks (
    .clk           (clk),
    .rst_n         (reset_n),
    .lookup_set    (head_set),
    .way_locked    (way_locked),
    .take_lines    (take_lines),
    .drop          (lock_drop),
    .drop_set      (queue_set),
    .drop_way      (queue_way),
    .release_valid (release_valid),
    .release_set   (release_set),
    .release_way   (release_way),
    .invalidate    (invalidate)
  );

  // LOOKUP
  bank_lookup u_lookup (
    .head_valid       (head_valid),
    .head_set         (head_set),
    .head_sector      (head_sector),
    .head_half        (head_half),
    .head_rob         (head_rob),
    .head_install     (head_install),
    .head_entry       (head_entry),
    .head_pop         (head_pop),
    .slot_owned       (slot_owned),
    .line_equal       (line_equal),
    .line_valid       (line_valid),
    .line_filling     (line_filling),
    .set_lru          (set_lru),
    .way_locked       (way_locked),
    .allocate_lines   (allocate_lines),
    .take_lines       (take_lines),
    .touch_ways       (touch_ways),
    .touch_way        (touch_way),
    .lock_drop        (lock_drop),
    .hit              (hit),
    .beat_valid       (beat_valid),
    .beat_set         (beat_set),
    .beat_way         (beat_way),
    .beat_sector      (beat_sector),
    .queue_full       (queue_full),
    .queue_ready      (queue_ready),
    .queue_rob        (queue_rob),
    .queue_entry      (queue_entry),
    .queue_set        (queue_set),
    .queue_way        (queue_way),
    .queue_sector     (queue_sector),
    .queue_half       (queue_half),
    .queue_install    (queue_install),
    .queue_push       (queue_push),
    .queue_push_ready (queue_push_ready),
    .queue_pop        (queue_pop),
    .miss_blocked     (miss_blocked),
    .miss_push        (miss_push),
    .ram_access       (ram_access),
    .ram_enable       (ram_enable),
    .ram_write        (ram_write),
    .ram_row          (ram_row),
    .read_valid       (read_valid),
    .read_rob         (read_rob),
    .read_entry       (read_entry),
    .read_way         (read_way),
    .read_half        (read_half),
    .read_install     (read_install)
  );

  // PENDING QUEUE
  pending_queue #(
    .PQ_DEPTH (PQ_DEPTH)
  ) u_pending (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .push         (queue_push),
    .push_ready   (queue_push_ready),
    .push_rob     (head_rob),
    .push_entry   (head_entry),
    .push_set     (head_set),
    .push_way     (touch_way),
    .push_sector  (head_sector),
    .push_half    (head_half),
    .push_install (head_install),
    .full         (queue_full),
    .pop          (queue_pop),
    .any_ready    (queue_ready),
    .read_rob     (queue_rob),
    .read_entry   (queue_entry),
    .read_set     (queue_set),
    .read_way     (queue_way),
    .read_sector  (queue_sector),
    .read_half    (queue_half),
    .read_install (queue_install),
    .rsp_want     (rsp_want),
    .beat_valid   (beat_valid),
    .beat_set     (beat_set),
    .beat_way     (beat_way),
    .beat_sector  (beat_sector)
  );

  // MISS QUEUE
  miss_queue u_miss (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .push        (miss_push),
    .push_tag    (head_tag),
    .push_set    (head_set),
    .push_way    (touch_way),
    .blocked     (miss_blocked),
    .mreq_valid  (mreq_valid),
    .mreq_tag    (mreq_tag),
    .mreq_set    (mreq_set),
    .mreq_way    (mreq_way),
    .mreq_credit (mreq_credit)
  );

  // DATA ARRAY
  // Four 64-bit slices of the sector, row {set, way, sector}.
  for (genvar slice = 0; slice < 4; slice++) begin : g_ram
    bank_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .access     (ram_access),
      .enable     (ram_enable),
      .write      (ram_write),
      .row        (ram_row),
      .write_data (beat_data[64*slice +: 64]),
      .read_data  (ram_data[64*slice +: 64])
    );
  end

  // RETURN
  bank_return u_return (
    .clk          (clk),
    .rst_n        (reset_n),
    .read_valid   (read_valid),
    .read_rob     (read_rob),
    .read_entry   (read_entry),
    .read_way     (read_way),
    .read_half    (read_half),
    .read_install (read_install),
    .read_data    (ram_data),
    .rsp_valid    (rsp_valid),
    .rsp_data     (rsp_data),
    .rsp_rob      (rsp_rob),
    .rsp_half     (rsp_half),
    .rsp_install  (rsp_install),
    .rsp_entry    (rsp_entry),
    .rsp_way      (rsp_way)
  );

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cnt_hit <= 1'b0;
      cnt_miss <= 1'b0;
    end else begin
      cnt_hit <= head_pop && hit;
      cnt_miss <= miss_push;
    end
  end

  // CHECKS
  port_conflict: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ##2 ~(ram_write && read_valid));
  access_covers_enable: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ##2 (~ram_enable || ram_access));
  read_without_slot: assert property (@(posedge clk) disable iff (reset_n !== 1'b1) ##2 (~read_valid || slot_owned));

endmodule
