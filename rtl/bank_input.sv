// Input buffer of dispatched requests and the bank's release, invalidate and fill input registers.
module bank_input #(
  parameter int IB_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // DISPATCH PORT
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

  // RELEASE, INVALIDATE AND FILL PORTS
  input  logic         rel_valid,
  input  logic [3:0]   rel_set,
  input  logic [1:0]   rel_way,
  input  logic         inv_valid,
  input  logic         fill_valid,
  input  logic [3:0]   fill_set,
  input  logic [1:0]   fill_way,
  input  logic [1:0]   fill_sector,
  input  logic [255:0] fill_data,

  // HEAD OF THE BUFFER
  output logic         head_valid,
  output logic [33:0]  head_tag,
  output logic [3:0]   head_set,
  output logic [1:0]   head_sector,
  output logic         head_half,
  output logic [5:0]   head_rob,
  output logic         head_install,
  output logic [3:0]   head_entry,
  input  logic         head_pop,
  output logic         slot_owned,

  // REGISTERED RELEASE, INVALIDATE AND FILL BEAT
  output logic         release_valid,
  output logic [3:0]   release_set,
  output logic [1:0]   release_way,
  output logic         invalidate,
  output logic         beat_valid,
  output logic [3:0]   beat_set,
  output logic [1:0]   beat_way,
  output logic [1:0]   beat_sector,
  output logic [255:0] beat_data
);

  localparam int POINTER_WIDTH = $clog2(IB_DEPTH);
  localparam int COUNT_WIDTH = $clog2(IB_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_INDEX = POINTER_WIDTH'(IB_DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(IB_DEPTH);

  logic [33:0] buffer_tag     [IB_DEPTH];
  logic [3:0]  buffer_set     [IB_DEPTH];
  logic [1:0]  buffer_sector  [IB_DEPTH];
  logic        buffer_half    [IB_DEPTH];
  logic [5:0]  buffer_rob     [IB_DEPTH];
  logic        buffer_install [IB_DEPTH];
  logic [3:0]  buffer_entry   [IB_DEPTH];

  logic                     arrived;         // dsp_valid of the last edge
  logic                     granted;         // dsp_grant of the last edge
  logic [POINTER_WIDTH-1:0] last_write;      // entry that the last edge wrote
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] next_read;
  logic [COUNT_WIDTH-1:0]   stored;          // entries before the last edge's arrival
  logic [COUNT_WIDTH-1:0]   occupancy;
  logic                     buffer_full;
  logic                     take_port;       // head register loads the port

  // OCCUPANCY
  // The port is written into the next free entry at every edge without looking at
  // dsp_valid, which is only registered, so no port bit steers a write enable.
  assign occupancy = stored + COUNT_WIDTH'(arrived);
  assign buffer_full = occupancy == FULL_COUNT;
  assign head_valid = occupancy != '0;

  always_comb begin
    write_pointer = last_write;
    if (arrived) begin
      write_pointer = (last_write == LAST_INDEX) ? '0 : last_write + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      granted <= 1'b0;
      last_write <= '0;
      read_pointer <= '0;
      stored <= '0;
      dsp_credit <= 1'b0;
    end else begin
      arrived <= dsp_valid;
      granted <= dsp_grant;
      last_write <= write_pointer;
      stored <= occupancy - COUNT_WIDTH'(head_pop);
      dsp_credit <= head_pop;
      if (head_pop) begin
        read_pointer <= next_read;
      end
    end
  end

  assign slot_owned = arrived | granted;

  // BUFFER ENTRIES
  always_ff @(posedge clk) begin
    if (!buffer_full) begin
      buffer_tag[write_pointer] <= dsp_tag;
      buffer_set[write_pointer] <= dsp_set;
      buffer_sector[write_pointer] <= dsp_sector;
      buffer_half[write_pointer] <= dsp_half;
      buffer_rob[write_pointer] <= dsp_rob;
      buffer_install[write_pointer] <= dsp_install;
      buffer_entry[write_pointer] <= dsp_entry;
    end
  end

  // HEAD REGISTER
  // A copy of the oldest entry in its own flops keeps the buffer's read multiplexer
  // out of the lookup. It takes the port when the buffer is or becomes empty.
  assign next_read = (read_pointer == LAST_INDEX) ? '0 : read_pointer + 1'b1;
  assign take_port = head_pop ? occupancy == COUNT_WIDTH'(1) : occupancy == '0;

  always_ff @(posedge clk) begin
    if (take_port) begin
      head_tag <= dsp_tag;
      head_set <= dsp_set;
      head_sector <= dsp_sector;
      head_half <= dsp_half;
      head_rob <= dsp_rob;
      head_install <= dsp_install;
      head_entry <= dsp_entry;
    end else if (head_pop) begin
      head_tag <= buffer_tag[next_read];
      head_set <= buffer_set[next_read];
      head_sector <= buffer_sector[next_read];
      head_half <= buffer_half[next_read];
      head_rob <= buffer_rob[next_read];
      head_install <= buffer_install[next_read];
      head_entry <= buffer_entry[next_read];
    end
  end

  // RELEASE, INVALIDATE AND FILL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      invalidate <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      release_valid <= rel_valid;
      invalidate <= inv_valid;
      beat_valid <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    release_set <= rel_set;
    release_way <= rel_way;
    beat_set <= fill_set;
    beat_way <= fill_way;
    beat_sector <= fill_sector;
    beat_data <= fill_data;
  end

  // CHECKS
  buffer_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##2 ~(dsp_valid && buffer_full));
  pop_when_empty: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ##2 (~head_pop || head_valid));

endmodule
