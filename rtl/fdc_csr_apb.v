// APB4 slave half of the register crossing, on pclk.
module fdc_csr_apb (
  input  wire        pclk,
  input  wire        apb_reset,

  input  wire        apb_psel,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  input  wire [3:0]  apb_pstrb,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  output reg         request,
  output reg  [3:0]  request_index,      // register number, byte address / 4
  output reg         request_write,
  output reg  [31:0] request_data,
  input  wire        acknowledge,        // synchronised
  input  wire [31:0] response_data,
  input  wire        response_error,
  input  wire        core_reset          // synchronised
);

  localparam INDEX_PARTITIONS = 4'd3;
  localparam INDEX_LAST = 4'd11;

  // CORE RESET AS SEEN HERE
  // Release is held one more cycle, so that an access starting in the first two
  // cycles after the core pin is released is still refused.
  reg  core_reset_delayed;
  wire core_down = core_reset | core_reset_delayed;

  always @(posedge pclk) begin
    if (apb_reset)
      core_reset_delayed <= 1'b0;
    else
      core_reset_delayed <= core_reset;
  end

  // DECODE
  wire [3:0] index = apb_paddr[5:2];
  wire address_bad = (apb_paddr[1:0] != 2'b00) || (apb_paddr[11:6] != 6'd0) || (index > INDEX_LAST);
  wire write_bad = apb_pwrite && ((apb_pstrb != 4'b1111) || (index == INDEX_PARTITIONS));
  wire refused = address_bad || write_bad || core_down;

  // SETTLING AFTER RESET
  // The synchronisers restart from zero with this side, so no transfer starts
  // until they show the core's own acknowledge and reset again.
  reg [2:0] settle;

  always @(posedge pclk) begin
    if (apb_reset)
      settle <= 3'd0;
    else
      settle <= {settle[1:0], 1'b1};
  end

  // TRANSFER
  // A transfer starts on any selected cycle outside an access, not only on a
  // setup phase, so that one held through a reset of this side still completes.
  reg  active;
  wire start = apb_psel && !active && !apb_pready && settle[2];

  always @(posedge pclk) begin
    if (apb_reset) begin
      active <= 1'b0;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;

      if (start) begin
        if (refused) begin
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else begin
          active <= 1'b1;
          request <= !acknowledge;
        end
      end else if (active) begin
        if (core_down) begin
          active <= 1'b0;
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (!request) begin
          request <= !acknowledge;
        end else if (acknowledge) begin
          active <= 1'b0;
          request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= response_error;
          if (!request_write && !response_error)
            apb_prdata <= response_data;
        end
      end
    end
  end

  // HELD ACCESS
  // These have no reset and do not load during one, because the core can still
  // be capturing them when this side is reset in the middle of an access.
  always @(posedge pclk) begin
    if (!apb_reset && start && !refused) begin
      request_index <= index;
      request_write <= apb_pwrite;
      request_data <= apb_pwdata;
    end
  end

endmodule
