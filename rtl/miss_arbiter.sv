// Miss arbiter with a four-entry queue per bank and round robin onto the miss port.
module miss_arbiter #(
  parameter int POINTER_WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [3:0]       mreq_valid,
  input  logic [3:0][33:0] mreq_tag,
  input  logic [3:0][3:0]  mreq_set,
  input  logic [3:0][1:0]  mreq_way,
  output logic [3:0]       mreq_credit,

  input  logic             miss_ready,
  output logic             miss_valid,
  output logic [39:0]      miss_line,
  output logic [7:0]       miss_id
);

  localparam int DEPTH = 1 << POINTER_WIDTH;

  logic [39:0]              entry [4][DEPTH];   // {tag, set, way}
  logic [POINTER_WIDTH:0]   write_pointer [4];
  logic [POINTER_WIDTH:0]   read_pointer [4];
  logic [3:0]               waiting;
  logic [3:0]               pick;
  logic [1:0]               pick_bank;
  logic [1:0]               pick_pointer;
  logic                     output_free;
  logic [3:0]               pop;
  logic [39:0]              head [4];
  logic [39:0]              picked;

  // QUEUES
  for (genvar bank = 0; bank < 4; bank++) begin : g_queue
    for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
      logic        slot_clk;
      logic [39:0] value;

      clock_gate u_slot_gate (
        .clk         (clk),
        .enable      ((mreq_valid[bank] & (write_pointer[bank][POINTER_WIDTH-1:0] == POINTER_WIDTH'(slot))) | !rst_n),
        .test_enable (scan_en),
        .gclk        (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= {mreq_tag[bank], mreq_set[bank], mreq_way[bank]};
      end

      assign entry[bank][slot] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
      end else begin
        if (mreq_valid[bank]) begin
          write_pointer[bank] <= write_pointer[bank] + 1'b1;
        end
        if (pop[bank]) begin
          read_pointer[bank] <= read_pointer[bank] + 1'b1;
        end
      end
    end

    assign waiting[bank] = write_pointer[bank] != read_pointer[bank];
    assign head[bank] = entry[bank][read_pointer[bank][POINTER_WIDTH-1:0]];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(mreq_valid[bank] && (write_pointer[bank] - read_pointer[bank]) == (POINTER_WIDTH + 1)'(DEPTH)));
  end

  // ROUND ROBIN
  always_comb begin
    pick = '0;
    pick_bank = pick_pointer;
    for (int step = 4; step >= 1; step--) begin
      if (waiting[2'(pick_pointer + 2'(step))]) begin
        pick = '0;
        pick[2'(pick_pointer + 2'(step))] = 1'b1;
        pick_bank = 2'(pick_pointer + 2'(step));
      end
    end
  end

  assign output_free = !miss_valid | miss_ready;
  assign pop = {4{output_free}} & pick;

  always_comb begin
    picked = '0;
    for (int bank = 0; bank < 4; bank++) begin
      picked = picked | ({40{pick[bank]}} & head[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pointer <= '0;
      mreq_credit <= '0;
    end else begin
      if (output_free) begin
        pick_pointer <= pick_bank;
      end
      mreq_credit <= pop;
    end
  end

  // MISS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_valid <= 1'b0;
    end else begin
      miss_valid <= !output_free | (|waiting);
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      miss_line <= {picked[39:6], picked[5:2], pick_bank};
      miss_id <= {picked[1:0], picked[5:2], pick_bank};
    end
  end

endmodule
