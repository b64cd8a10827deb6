// Reorder buffer of 64 entries that returns quads in acceptance order.
module reorder_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         accept,
  output logic [5:0]   accept_index,
  output logic         room,
  output logic         empty,

  input  logic         tag_write,
  input  logic [5:0]   tag_index,
  input  logic [4:0]   tag_data,

  input  logic         hit_valid,
  input  logic [5:0]   hit_index,
  input  logic [127:0] hit_data,
  output logic         hit_bypass,

  input  logic         merge_valid,
  input  logic [5:0]   merge_index,
  input  logic [127:0] merge_data,

  input  logic         ret_ready,
  output logic         ret_valid,
  output logic [127:0] ret_data,
  output logic [4:0]   ret_tag
);

  localparam int ENTRIES = 64;

  logic [6:0]         count;
  logic [6:0]         count_next;
  logic [5:0]         head;
  logic [5:0]         head_after;
  logic [ENTRIES-1:0] head_select;            // one-hot copy of head for the wide selects
  logic [ENTRIES-1:0] ready;
  logic               head_ready;
  logic               after_ready;
  logic [4:0]         head_tag;
  logic [4:0]         tag [ENTRIES];
  logic               read_valid;
  logic               read_issue;
  logic               read_access;
  logic [5:0]         read_index;
  logic [127:0]       read_data;
  logic               output_free;
  logic               hit_select;
  logic               merge_select;
  logic               any_select;
  logic               load;
  logic               transfer;
  logic               issue_now;
  logic               issue_when_free;

  // OUTPUT CHOICE
  // Everything but output_free comes from registers, so ret_ready only selects at the end
  assign output_free = !ret_valid | ret_ready;
  assign hit_select = hit_valid & (hit_index == head);
  assign merge_select = merge_valid & (merge_index == head);
  assign any_select = read_valid | hit_select | merge_select;
  assign hit_bypass = output_free & hit_select;
  assign load = output_free & any_select;

  // OCCUPANCY
  // A request counts until the return port takes it, so the output register holds one of the 64
  assign transfer = ret_valid & ret_ready;
  assign count_next = count + 7'(accept) - 7'(transfer);
  assign room = transfer | !(count[6] | ((count == 7'd63) & accept));
  assign empty = count == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      accept_index <= '0;
      head <= '0;
      head_select <= ENTRIES'(1);
    end else begin
      count <= count_next;
      accept_index <= accept_index + 6'(accept);
      if (load) begin
        head <= head_after;
        head_select <= {head_select[ENTRIES-2:0], head_select[ENTRIES-1]};
      end
    end
  end

  // TAGS
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_tag
    logic       tag_clk;
    logic [4:0] value;

    clock_gate u_tag_gate (
      .clk         (clk),
      .enable      ((tag_write & (tag_index == 6'(entry))) | !rst_n),
      .test_enable (scan_en),
      .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      value <= tag_data;
    end

    assign tag[entry] = value;
  end

  // QUAD STORAGE
  // Every return is written, also one that goes straight to the output register, and its
  // ready bit falls as the head passes, so ret_ready stays off the write port
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n || (load && head_select[entry])) begin
        ready[entry] <= 1'b0;
      end else if (merge_valid && merge_index == 6'(entry)) begin
        ready[entry] <= 1'b1;
      end
    end
  end

  rob_ram u_ram_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (merge_valid),
    .write_address (merge_index),
    .write_data    (merge_data[63:0]),
    .read_access   (read_access),
    .read_enable   (read_issue),
    .read_address  (read_index),
    .read_data     (read_data[63:0])
  );

  rob_ram u_ram_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (merge_valid),
    .write_address (merge_index),
    .write_data    (merge_data[127:64]),
    .read_access   (read_access),
    .read_enable   (read_issue),
    .read_address  (read_index),
    .read_data     (read_data[127:64])
  );

  // READ AHEAD
  // The macro's output register is the read stage. It holds the head's quad while
  // the output register is full, and the next quad is read as the head leaves.
  assign head_after = head + 6'd1;
  assign head_ready = |(ready & head_select);
  assign after_ready = |(ready & {head_select[ENTRIES-2:0], head_select[ENTRIES-1]});

  assign read_index = (read_valid | !head_ready) ? head_after : head;
  assign issue_now = !read_valid & head_ready;
  assign issue_when_free = after_ready & any_select;
  assign read_issue = issue_now | (output_free & issue_when_free);
  assign read_access = issue_now | after_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else if (output_free) begin
      read_valid <= issue_now | issue_when_free;
    end else begin
      read_valid <= issue_now | read_valid;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= !output_free | any_select;
    end
  end

  always_comb begin
    head_tag = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_tag = head_tag | ({5{head_select[entry]}} & tag[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      ret_data <= ({128{read_valid}} & read_data)
                | ({128{hit_select}} & hit_data)
                | ({128{merge_select}} & merge_data);
      ret_tag <= head_tag;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(accept && count[6]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $onehot0({read_valid, hit_select, merge_select}));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(merge_valid && ready[merge_index]));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !read_issue || read_access);

endmodule
