// Miss request queue of one bank, sent towards the miss port against credits.
module miss_queue #(
  parameter int DEPTH = 4,
  parameter int CREDITS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PUSH FROM THE LOOKUP
  input  logic        push,
  input  logic [33:0] push_tag,
  input  logic [3:0]  push_set,
  input  logic [1:0]  push_way,
  output logic        blocked,       // full, and nothing leaves at this edge

  // MISS PORT
  output logic        mreq_valid,
  output logic [33:0] mreq_tag,
  output logic [3:0]  mreq_set,
  output logic [1:0]  mreq_way,
  input  logic        mreq_credit
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(CREDITS + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(DEPTH - 1);

  logic [33:0] queue_tag [DEPTH];
  logic [3:0]  queue_set [DEPTH];
  logic [1:0]  queue_way [DEPTH];

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [CREDIT_WIDTH-1:0]  credits;
  logic                     credit_return;
  logic                     queue_full;
  logic                     send;

  assign queue_full = count == COUNT_WIDTH'(DEPTH);
  assign send = count != '0 && credits != '0;
  assign blocked = queue_full && !send;

  // POINTERS, COUNT AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credits <= CREDIT_WIDTH'(CREDITS);
      credit_return <= 1'b0;
    end else begin
      credit_return <= mreq_credit;
      credits <= credits - CREDIT_WIDTH'(send) + CREDIT_WIDTH'(credit_return);
      count <= count + COUNT_WIDTH'(push) - COUNT_WIDTH'(send);
      if (push) begin
        write_pointer <= (write_pointer == LAST_INDEX) ? '0 : write_pointer + 1'b1;
      end
      if (send) begin
        read_pointer <= (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  // ENTRIES
  // The tail is loaded at every edge with room, push or not, so the late push
  // only moves the pointer. Each entry has a clock gate, enabled from registers.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic        entry_clock;
    logic [33:0] stored_tag;
    logic [3:0]  stored_set;
    logic [1:0]  stored_way;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((!queue_full || send) && write_pointer == POINTER_WIDTH'(index)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_tag <= push_tag;
      stored_set <= push_set;
      stored_way <= push_way;
    end

    assign queue_tag[index] = stored_tag;
    assign queue_set[index] = stored_set;
    assign queue_way[index] = stored_way;
  end

  // MISS OUTPUT REGISTER
  // Fields follow the head at every edge and mean something only with mreq_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
    end else begin
      mreq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    mreq_tag <= queue_tag[read_pointer];
    mreq_set <= queue_set[read_pointer];
    mreq_way <= queue_way[read_pointer];
  end

  // CHECKS
  push_when_blocked: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##2 ~(push && blocked));
  credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##2 (credits <= CREDIT_WIDTH'(CREDITS)));

endmodule
