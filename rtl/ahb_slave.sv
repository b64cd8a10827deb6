// AHB-Lite register slave with the fabric side of the command and counter handshakes.
module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CORE DOMAIN
  input  logic        core_reset,             // synchronized
  output logic [2:0]  control,
  output logic        invalidate_request,
  input  logic        invalidate_acknowledge, // synchronized
  output logic        counter_request,
  output logic [1:0]  counter_operation,
  output logic [1:0]  counter_index,
  output logic [31:0] counter_write_data,
  input  logic        counter_acknowledge,    // synchronized
  input  logic [31:0] counter_snapshot,       // held by the core while acknowledged
  input  logic        counter_saturated       // synchronized
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [1:0] OPERATION_READ = 2'd0;
  localparam logic [1:0] OPERATION_WRITE = 2'd1;
  localparam logic [1:0] OPERATION_CLEAR = 2'd2;

  localparam logic [1:0] SOURCE_NONE = 2'd0;
  localparam logic [1:0] SOURCE_CONTROL = 2'd1;
  localparam logic [1:0] SOURCE_STATUS = 2'd2;
  localparam logic [1:0] SOURCE_COUNTER = 2'd3;

  typedef enum logic [2:0] {
    BUS_OKAY,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST,
    BUS_COUNTER_WAIT,
    BUS_COUNTER_REQUEST,
    BUS_COUNTER_RELEASE
  } bus_state_t;

  bus_state_t  state;
  bus_state_t  state_next;
  logic        address_phase;
  logic        word_access;
  logic        select_control;
  logic        select_command;
  logic        select_status;
  logic        select_counter;
  logic        mapped;
  logic        channel_busy;
  logic        start_invalidate;
  logic        start_clear;
  logic        start_access;
  logic        busy;
  logic        access_error;
  logic        control_write;
  logic        command_write;
  logic        access_write;           // counter access in its data phase
  logic [1:0]  access_index;
  logic [1:0]  read_source;
  logic [31:0] read_data;

  // ADDRESS PHASE DECODE
  assign address_phase = ahb_hsel && ahb_hready && (ahb_htrans == TRANS_NONSEQ || ahb_htrans == TRANS_SEQ)
    && (state == BUS_OKAY || state == BUS_ERROR_LAST);
  assign word_access = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;
  assign select_control = ahb_haddr[11:2] == 10'h000;
  assign select_command = ahb_haddr[11:2] == 10'h001;
  assign select_status = ahb_haddr[11:2] == 10'h002;
  assign select_counter = ahb_haddr[11:4] == 8'h01;
  assign mapped = select_control || select_command || select_status || select_counter;

  // BUSY
  // A command written in the current data phase counts as busy already, so a
  // command in the next address phase gets its ERROR.
  assign channel_busy = invalidate_request || invalidate_acknowledge || counter_request || counter_acknowledge;
  assign start_invalidate = command_write && ahb_hwdata[0] && !core_reset;
  assign start_clear = command_write && ahb_hwdata[1] && !core_reset;
  assign busy = channel_busy || start_invalidate || start_clear;

  assign access_error = !word_access
    || !mapped
    || (ahb_hwrite && select_status)
    || (ahb_hwrite && select_command && busy)
    || (select_counter && core_reset);

  // BUS STATE
  always_comb begin
    state_next = state;
    case (state)
      BUS_OKAY, BUS_ERROR_LAST: begin
        state_next = BUS_OKAY;
        if (address_phase && access_error) begin
          state_next = BUS_ERROR_FIRST;
        end else if (address_phase && select_counter) begin
          state_next = BUS_COUNTER_WAIT;
        end
      end
      BUS_ERROR_FIRST: begin
        state_next = BUS_ERROR_LAST;
      end
      BUS_COUNTER_WAIT: begin
        if (core_reset) begin
          state_next = BUS_ERROR_FIRST;
        end else if (!counter_request && !counter_acknowledge) begin
          state_next = BUS_COUNTER_REQUEST;
        end
      end
      BUS_COUNTER_REQUEST: begin
        if (counter_acknowledge) begin
          state_next = BUS_COUNTER_RELEASE;
        end else if (core_reset) begin
          state_next = BUS_ERROR_FIRST;
        end
      end
      BUS_COUNTER_RELEASE: begin
        if (!counter_acknowledge) begin
          state_next = BUS_OKAY;
        end
      end
      default: begin
        state_next = BUS_OKAY;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= BUS_OKAY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == BUS_OKAY || state_next == BUS_ERROR_LAST;
      ahb_hresp <= state_next == BUS_ERROR_FIRST || state_next == BUS_ERROR_LAST;
    end
  end

  // DATA PHASE OF ZERO-WAIT WRITES
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_write <= 1'b0;
      command_write <= 1'b0;
    end else begin
      control_write <= address_phase && !access_error && ahb_hwrite && select_control;
      command_write <= address_phase && !access_error && ahb_hwrite && select_command;
    end
  end

  always_ff @(posedge hclk) begin
    if (address_phase) begin
      access_write <= ahb_hwrite;
      access_index <= ahb_haddr[3:2];
    end
  end

  // CTRL
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control <= 3'b111;
    end else if (control_write) begin
      control <= ahb_hwdata[2:0];
    end
  end

  // INVALIDATE HANDSHAKE
  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset || invalidate_acknowledge) begin
      invalidate_request <= 1'b0;
    end else if (start_invalidate) begin
      invalidate_request <= 1'b1;
    end
  end

  // COUNTER HANDSHAKE
  // A clear command shares the channel with the counter accesses, so the core
  // sees them in bus order.
  assign start_access = state == BUS_COUNTER_WAIT && state_next == BUS_COUNTER_REQUEST;

  always_ff @(posedge hclk) begin
    if (!hresetn || core_reset || counter_acknowledge) begin
      counter_request <= 1'b0;
    end else if (start_access || start_clear) begin
      counter_request <= 1'b1;
    end
  end

  // Held without reset: the core may still sample them after a fabric reset.
  always_ff @(posedge hclk) begin
    if (start_access) begin
      counter_operation <= access_write ? OPERATION_WRITE : OPERATION_READ;
      counter_index <= access_index;
    end else if (start_clear) begin
      counter_operation <= OPERATION_CLEAR;
    end
  end

  always_ff @(posedge hclk) begin
    if (start_access && access_write) begin
      counter_write_data <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (state == BUS_COUNTER_REQUEST && counter_acknowledge && !access_write) begin
      read_data <= counter_snapshot;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      read_source <= SOURCE_NONE;
    end else if (state == BUS_COUNTER_REQUEST && counter_acknowledge && !access_write) begin
      read_source <= SOURCE_COUNTER;
    end else if (address_phase && !access_error && !ahb_hwrite && select_control) begin
      read_source <= SOURCE_CONTROL;
    end else if (address_phase && !access_error && !ahb_hwrite && select_status) begin
      read_source <= SOURCE_STATUS;
    end else if (state == BUS_OKAY || state == BUS_ERROR_LAST) begin
      read_source <= SOURCE_NONE;
    end
  end

  always_comb begin
    case (read_source)
      SOURCE_CONTROL: ahb_hrdata = {29'd0, control};
      SOURCE_STATUS: ahb_hrdata = {29'd0, counter_saturated, core_reset, channel_busy};
      SOURCE_COUNTER: ahb_hrdata = read_data;
      default: ahb_hrdata = 32'd0;
    endcase
  end

endmodule
