// Control registers on hclk and their crossings into the core clock domain.
module control_sync (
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

  // CORE CLOCK DOMAIN
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,    // raw core reset, for the fabric side's flag only
  input  logic        scan_en,
  output logic        ctrl_enable,
  output logic        ctrl_l0_enable,
  output logic        inv_request,
  input  logic        inv_done,
  input  logic        ev_request,
  input  logic        ev_l0_hit,
  input  logic [2:0]  ev_l1_hit,
  input  logic [2:0]  ev_l1_miss
);

  logic        core_running_fabric;
  logic        core_reset_fabric;
  logic [2:0]  control_fabric;
  logic        invalidate_request_fabric;
  logic        invalidate_acknowledge_fabric;
  logic        counter_request_fabric;
  logic        counter_acknowledge_fabric;
  logic [1:0]  counter_operation;
  logic [1:0]  counter_index;
  logic [31:0] counter_write_data;
  logic [31:0] counter_snapshot;
  logic        counter_saturated_fabric;

  logic        fabric_running_core;
  logic        fabric_reset_core;
  logic [2:0]  control_core;
  logic        invalidate_request_core;
  logic        invalidate_acknowledge_core;
  logic        counter_request_core;
  logic        counter_acknowledge_core;
  logic        counter_saturated_core;

  // FABRIC SIDE
  ahb_slave u_ahb (
    .hclk                   (hclk),
    .hresetn                (hresetn),
    .ahb_hsel               (ahb_hsel),
    .ahb_haddr              (ahb_haddr),
    .ahb_htrans             (ahb_htrans),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hresp              (ahb_hresp),
    .ahb_hrdata             (ahb_hrdata),
    .core_reset             (core_reset_fabric),
    .control                (control_fabric),
    .invalidate_request     (invalidate_request_fabric),
    .invalidate_acknowledge (invalidate_acknowledge_fabric),
    .counter_request        (counter_request_fabric),
    .counter_operation      (counter_operation),
    .counter_index          (counter_index),
    .counter_write_data     (counter_write_data),
    .counter_acknowledge    (counter_acknowledge_fabric),
    .counter_snapshot       (counter_snapshot),
    .counter_saturated      (counter_saturated_fabric)
  );

  // INTO HCLK
  // The core reset flag has no reset of its own, so it is valid at the end of
  // any fabric reset of two or more hclk cycles.
  sync_2ff u_core_reset_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_rst_async_n),
    .q     (core_running_fabric)
  );

  assign core_reset_fabric = !core_running_fabric;

  sync_2ff u_invalidate_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (invalidate_acknowledge_core),
    .q     (invalidate_acknowledge_fabric)
  );

  sync_2ff u_counter_acknowledge_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (counter_acknowledge_core),
    .q     (counter_acknowledge_fabric)
  );

  // STATUS.saturated has no reset on this side: a fabric reset leaves it, and
  // it follows the core side's flag, which a core reset clears.
  sync_2ff u_saturated_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (counter_saturated_core),
    .q     (counter_saturated_fabric)
  );

  // INTO CLK
  sync_2ff u_fabric_reset_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (hresetn),
    .q     (fabric_running_core)
  );

  assign fabric_reset_core = !fabric_running_core;

  sync_2ff #(
    .WIDTH (3)
  ) u_control_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (control_fabric),
    .q     (control_core)
  );

  assign ctrl_enable = control_core[0];
  assign ctrl_l0_enable = control_core[1];

  sync_2ff u_invalidate_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (invalidate_request_fabric),
    .q     (invalidate_request_core)
  );

  sync_2ff u_counter_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (counter_request_fabric),
    .q     (counter_request_core)
  );

  // INVALIDATE
  // An invalidate that has started runs until inv_done even if the fabric is
  // reset meanwhile. It then acknowledges whatever request stands, which is a
  // new command issued after that reset at the latest.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      inv_request <= 1'b0;
      invalidate_acknowledge_core <= 1'b0;
    end else if (inv_request) begin
      if (inv_done) begin
        inv_request <= 1'b0;
        invalidate_acknowledge_core <= invalidate_request_core && !fabric_reset_core;
      end
    end else if (invalidate_acknowledge_core) begin
      invalidate_acknowledge_core <= invalidate_request_core && !fabric_reset_core;
    end else if (invalidate_request_core && !fabric_reset_core) begin
      inv_request <= 1'b1;
    end
  end

  invalidate_done_in_request: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1)
    inv_done |-> inv_request);

  // COUNTERS
  hit_counters u_counters (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .count_enable        (control_core[2]),
    .ev_request          (ev_request),
    .ev_l0_hit           (ev_l0_hit),
    .ev_l1_hit           (ev_l1_hit),
    .ev_l1_miss          (ev_l1_miss),
    .fabric_reset        (fabric_reset_core),
    .counter_request     (counter_request_core),
    .counter_operation   (counter_operation),
    .counter_index       (counter_index),
    .counter_write_data  (counter_write_data),
    .counter_acknowledge (counter_acknowledge_core),
    .counter_snapshot    (counter_snapshot),
    .counter_saturated   (counter_saturated_core)
  );

endmodule
