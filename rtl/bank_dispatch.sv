// Dispatch of requests, L0 hits and return slot grants, one slot a cycle.
module bank_dispatch #(
  parameter int CREDITS = 8,
  parameter int STARVE_LIMIT = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        lookup_valid,
  input  logic        lookup_hit,
  input  logic        lookup_install,
  input  logic [3:0]  lookup_entry,
  input  logic [39:0] lookup_line,
  input  logic [2:0]  lookup_quad,
  input  logic [5:0]  lookup_rob,
  output logic        lookup_take,
  output logic        hit_slot,

  input  logic [3:0]  response_want,
  input  logic [3:0]  credit_return,

  output logic [3:0]  dsp_valid,
  output logic [3:0]  dsp_grant,
  output logic [33:0] dsp_tag,
  output logic [3:0]  dsp_set,
  output logic [1:0]  dsp_sector,
  output logic        dsp_half,
  output logic [5:0]  dsp_rob,
  output logic        dsp_install,
  output logic [3:0]  dsp_entry
);

  logic [3:0] credit_count [4];
  logic [3:0] starve_count [4];
  logic [3:0] starving;
  logic [3:0] credit_available;
  logic [1:0] lookup_bank;
  logic       force_grant;
  logic       request_send;
  logic [3:0] send_select;
  logic [3:0] grant_request;
  logic [3:0] grant_select;
  logic [1:0] grant_pointer;
  logic [1:0] grant_bank;

  // SLOT CHOICE
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      starving[bank] = starve_count[bank] == 4'(STARVE_LIMIT);
      credit_available[bank] = credit_count[bank] != '0;
    end
  end

  assign lookup_bank = lookup_line[1:0];
  assign force_grant = |starving;
  assign lookup_take = lookup_valid & !force_grant & (lookup_hit | credit_available[lookup_bank]);
  assign hit_slot = lookup_take & lookup_hit;
  assign request_send = lookup_take & !lookup_hit;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      send_select[bank] = request_send & (lookup_bank == 2'(bank));
    end
  end

  // GRANT ROUND ROBIN
  assign grant_request = force_grant ? starving : ({4{!lookup_take}} & response_want);

  always_comb begin
    grant_select = '0;
    grant_bank = grant_pointer;
    for (int step = 4; step >= 1; step--) begin
      if (grant_request[2'(grant_pointer + 2'(step))]) begin
        grant_select = '0;
        grant_select[2'(grant_pointer + 2'(step))] = 1'b1;
        grant_bank = 2'(grant_pointer + 2'(step));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_pointer <= '0;
    end else if (|grant_select) begin
      grant_pointer <= grant_bank;
    end
  end

  // Count cycles that a bank waits for a slot while only explicit grants clear it,
  // because requests to the bank itself may take every slot with fast hits
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n || grant_select[bank] || !response_want[bank]) begin
        starve_count[bank] <= '0;
      end else if (!starving[bank]) begin
        starve_count[bank] <= starve_count[bank] + 4'd1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!rst_n) begin
        credit_count[bank] <= 4'(CREDITS);
      end else begin
        credit_count[bank] <= credit_count[bank] - 4'(send_select[bank]) + 4'(credit_return[bank]);
      end
    end
  end

  // DISPATCH REGISTER
  logic payload_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsp_valid <= '0;
      dsp_grant <= '0;
    end else begin
      dsp_valid <= send_select;
      dsp_grant <= grant_select;
    end
  end

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (request_send | !rst_n),
    .test_enable (scan_en),
    .gclk        (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    dsp_tag <= lookup_line[39:6];
    dsp_set <= lookup_line[5:2];
    dsp_sector <= lookup_quad[2:1];
    dsp_half <= lookup_quad[0];
    dsp_rob <= lookup_rob;
    dsp_install <= lookup_install;
    dsp_entry <= lookup_entry;
  end

  // CHECKS
  for (genvar bank = 0; bank < 4; bank++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) credit_count[bank] <= 4'(CREDITS));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      !(credit_count[bank] == 4'(CREDITS) && credit_return[bank] && !send_select[bank]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(credit_count[bank] == '0 && send_select[bank]));
  end

endmodule
