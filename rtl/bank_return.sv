// Return path of the bank from the SRAM read to the rsp registers.
module bank_return (
  input  logic         clk,
  input  logic         rst_n,

  // READ SAMPLED BY THE SRAM AT THIS EDGE
  input  logic         read_valid,
  input  logic [5:0]   read_rob,
  input  logic [3:0]   read_entry,
  input  logic [1:0]   read_way,
  input  logic         read_half,
  input  logic         read_install,
  input  logic [255:0] read_data,     // SRAM output one cycle later

  // RETURN PORT
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [5:0]   rsp_rob,
  output logic         rsp_half,
  output logic         rsp_install,
  output logic [3:0]   rsp_entry,
  output logic [1:0]   rsp_way
);

  logic       access_valid;
  logic [5:0] access_rob;
  logic [3:0] access_entry;
  logic [1:0] access_way;
  logic       access_half;
  logic       access_install;

  // SRAM ACCESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_rob <= read_rob;
    access_entry <= read_entry;
    access_way <= read_way;
    access_half <= read_half;
    access_install <= read_install;
  end

  // RETURN REGISTER
  // Fields are loaded at every edge and mean something only with rsp_valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= read_data;
    rsp_rob <= access_rob;
    rsp_entry <= access_entry;
    rsp_way <= access_way;
    rsp_half <= access_half;
    rsp_install <= access_install;
  end

endmodule
