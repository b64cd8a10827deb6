// Request port register with a skid register behind the registered ready.
module request_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [39:0] req_line,
  input  logic [2:0]  req_quad,
  input  logic [4:0]  req_tag,

  input  logic        accept_enable,
  input  logic        rob_room,
  input  logic [5:0]  rob_index,
  output logic        accept,

  input  logic        take,
  output logic        request_valid,
  output logic [39:0] request_line,
  output logic [2:0]  request_quad,
  output logic [4:0]  request_tag,
  output logic [5:0]  request_rob
);

  logic        skid_valid;
  logic [39:0] skid_line;
  logic [2:0]  skid_quad;
  logic [4:0]  skid_tag;
  logic [5:0]  skid_rob;
  logic        request_free;
  logic        skid_load;
  logic        skid_valid_next;

  assign accept = req_valid & req_ready;
  assign request_free = !request_valid | take;
  assign skid_load = accept & (skid_valid | !request_free);
  assign skid_valid_next = request_free ? skid_valid & accept : skid_valid | accept;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      request_valid <= !request_free | skid_valid | accept;
      skid_valid <= skid_valid_next;
      req_ready <= accept_enable & rob_room & !skid_valid_next;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (request_free) begin
      if (skid_valid) begin
        request_line <= skid_line;
        request_quad <= skid_quad;
        request_tag <= skid_tag;
        request_rob <= skid_rob;
      end else begin
        request_line <= req_line;
        request_quad <= req_quad;
        request_tag <= req_tag;
        request_rob <= rob_index;
      end
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_line <= req_line;
      skid_quad <= req_quad;
      skid_tag <= req_tag;
      skid_rob <= rob_index;
    end
  end

endmodule
