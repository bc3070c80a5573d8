// Cluster identity, arbiter control and configuration status registers.
module cluster_regs (
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_wdata,
  output logic [31:0] read_data,        // same cycle, value before a write

  // EVENTS
  input  logic        crc_error_event,
  input  logic        malformed_event,
  input  logic        timeout_event,
  input  logic        answered_event,   // a response was taken

  output logic        awt_enable
);

  localparam logic [7:0] ADDR_CLUSTER_ID  = 8'h00;
  localparam logic [7:0] ADDR_ARB_CONTROL = 8'h04;
  localparam logic [7:0] ADDR_STATUS      = 8'h08;
  localparam logic [7:0] ADDR_CFG_COUNT   = 8'h0C;

  localparam logic [31:0] CLUSTER_ID = 32'h4C43_0A00;

  // WRITES
  logic write_arb_control;
  logic write_status;

  assign write_arb_control = access_valid & access_write & (access_address == ADDR_ARB_CONTROL);
  assign write_status = access_valid & access_write & (access_address == ADDR_STATUS);

  logic [2:0]  status;
  logic [15:0] cfg_count;
  logic [2:0]  status_clear;
  logic [2:0]  status_events;

  assign status_clear = write_status ? access_wdata[2:0] : 3'd0;
  assign status_events = {timeout_event, malformed_event, crc_error_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awt_enable <= 1'b1;
      status <= 3'd0;
      cfg_count <= 16'd0;
    end else begin
      if (write_arb_control) begin
        awt_enable <= access_wdata[0];
      end
      // An event in the cycle of its clear leaves the bit set
      status <= (status & ~status_clear) | status_events;
      if (answered_event) begin
        cfg_count <= cfg_count + 16'd1;
      end
    end
  end

  // READS
  always_comb begin
    case (access_address)
      ADDR_CLUSTER_ID:  read_data = CLUSTER_ID;
      ADDR_ARB_CONTROL: read_data = {31'd0, awt_enable};
      ADDR_STATUS:      read_data = {29'd0, status};
      ADDR_CFG_COUNT:   read_data = {16'd0, cfg_count};
      default:          read_data = 32'd0;
    endcase
  end

endmodule
