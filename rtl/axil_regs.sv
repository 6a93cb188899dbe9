// AXI4-Lite slave with the control registers and the n-term table port.
module axil_regs (
  input  logic        axil_clk,
  input  logic        axil_rst,

  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  output logic        run,
  output logic        tbl_req,
  output logic        tbl_write,
  output logic [8:0]  tbl_index,
  output logic [31:0] tbl_wdata,
  output logic [3:0]  tbl_wstrb,
  input  logic        tbl_done,
  input  logic        tbl_err,
  input  logic [31:0] tbl_rdata,
  input  logic        core_busy,
  input  logic        core_reset,
  input  logic [1:0]  error_flags,
  output logic [1:0]  error_clear,
  input  logic [31:0] pass_count,
  input  logic [31:0] subgrid_count
);

  localparam logic [31:0] ID_VALUE = 32'h4944_4701;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // word addresses below the table window
  localparam logic [8:0] WORD_ID            = 9'd0;
  localparam logic [8:0] WORD_CTRL          = 9'd1;
  localparam logic [8:0] WORD_STATUS        = 9'd2;
  localparam logic [8:0] WORD_ERROR         = 9'd3;
  localparam logic [8:0] WORD_PASS_COUNT    = 9'd4;
  localparam logic [8:0] WORD_SUBGRID_COUNT = 9'd5;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    EXECUTE,
    TABLE_WAIT,
    RESPONSE
  } state_t;

  state_t state;

  logic        write_ready;
  logic        read_ready;
  logic        write_response;
  logic        read_response;
  logic        request_write;
  logic [9:0]  request_word;   // byte address bits 11:2
  logic [31:0] request_data;
  logic [3:0]  request_strb;

  // REGISTER DECODE
  logic        table_access;
  logic        register_hit;
  logic [31:0] register_value;

  assign table_access = request_word[9];

  always_comb begin
    register_hit = !request_word[9];
    register_value = '0;
    case (request_word[8:0])
      WORD_ID:            register_value = ID_VALUE;
      WORD_CTRL:          register_value = {31'b0, run};
      WORD_STATUS:        register_value = {30'b0, core_reset, core_busy};
      WORD_ERROR:         register_value = {30'b0, error_flags};
      WORD_PASS_COUNT:    register_value = pass_count;
      WORD_SUBGRID_COUNT: register_value = subgrid_count;
      default:            register_hit = 1'b0;
    endcase
  end

  // COMPLETION
  logic        complete;
  logic        complete_error;
  logic [31:0] complete_data;
  logic        table_start;

  always_comb begin
    complete = 1'b0;
    complete_error = 1'b0;
    complete_data = '0;
    table_start = 1'b0;
    case (state)
      EXECUTE: begin
        if (!table_access) begin
          complete = 1'b1;
          complete_error = !register_hit;
          if (register_hit)
            complete_data = register_value;
        end else if (core_reset) begin
          complete = 1'b1;
          complete_error = 1'b1;
        end else if (!tbl_done) begin
          table_start = 1'b1;
        end
      end
      // A done that meets a core reset still reports the arbiter's result,
      // because the arbiter raises done only once the access is committed.
      TABLE_WAIT: begin
        if (tbl_done) begin
          complete = 1'b1;
          complete_error = tbl_err;
          if (!tbl_err)
            complete_data = tbl_rdata;
        end else if (core_reset) begin
          complete = 1'b1;
          complete_error = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // TRANSACTION CONTROL
  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      write_response <= 1'b0;
      read_response <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rresp <= RESP_OKAY;
      s_axil_rdata <= '0;
    end else begin
      case (state)
        // A table request left over from before an AXI reset still holds
        // the request registers, so nothing is accepted until it ends.
        IDLE: begin
          if (!tbl_req && s_axil_awvalid && s_axil_wvalid) begin
            write_ready <= 1'b1;
            state <= WRITE_ACCEPT;
          end else if (!tbl_req && s_axil_arvalid) begin
            read_ready <= 1'b1;
            state <= READ_ACCEPT;
          end
        end

        WRITE_ACCEPT: begin
          write_ready <= 1'b0;
          state <= EXECUTE;
        end

        READ_ACCEPT: begin
          read_ready <= 1'b0;
          state <= EXECUTE;
        end

        EXECUTE: begin
          if (table_start)
            state <= TABLE_WAIT;
        end

        RESPONSE: begin
          if (s_axil_bready && write_response) begin
            write_response <= 1'b0;
            state <= IDLE;
          end
          if (s_axil_rready && read_response) begin
            read_response <= 1'b0;
            state <= IDLE;
          end
        end
      endcase

      if (complete) begin
        state <= RESPONSE;
        if (request_write) begin
          write_response <= 1'b1;
          s_axil_bresp <= complete_error ? RESP_SLVERR : RESP_OKAY;
        end else begin
          read_response <= 1'b1;
          s_axil_rresp <= complete_error ? RESP_SLVERR : RESP_OKAY;
          s_axil_rdata <= complete_data;
        end
      end
    end
  end

  // REQUEST CAPTURE
  always_ff @(posedge axil_clk) begin
    if (state == WRITE_ACCEPT) begin
      request_write <= 1'b1;
      request_word <= s_axil_awaddr[11:2];
      request_data <= s_axil_wdata;
      request_strb <= s_axil_wstrb;
    end
    if (state == READ_ACCEPT) begin
      request_write <= 1'b0;
      request_word <= s_axil_araddr[11:2];
    end
  end

  // TABLE REQUEST
  // The request is not cleared by the AXI reset. A request that the arbiter
  // may have started is held until its done, so a later request can never
  // take an earlier done as its own. A core reset clears the arbiter and
  // drops the request with it.
  always_ff @(posedge axil_clk) begin
    tbl_req <= (tbl_req | table_start) & ~tbl_done & ~core_reset;
  end

  // CONTROL AND CLEAR
  logic register_write;

  assign register_write = state == EXECUTE && request_write && register_hit && request_strb[0];

  always_ff @(posedge axil_clk) begin
    if (axil_rst) begin
      run <= 1'b0;
      error_clear <= '0;
    end else begin
      if (register_write && request_word[8:0] == WORD_CTRL)
        run <= request_data[0];
      if (register_write && request_word[8:0] == WORD_ERROR)
        error_clear <= request_data[1:0];
      else
        error_clear <= '0;
    end
  end

  // OUTPUTS
  // Ready and response valids are forced low in the first cycle of a reset,
  // before the synchronous reset has cleared their flops.
  assign s_axil_awready = write_ready & ~axil_rst;
  assign s_axil_wready = write_ready & ~axil_rst;
  assign s_axil_arready = read_ready & ~axil_rst;
  assign s_axil_bvalid = write_response & ~axil_rst;
  assign s_axil_rvalid = read_response & ~axil_rst;

  assign tbl_write = request_write;
  assign tbl_index = request_word[8:0];
  assign tbl_wdata = request_data;
  assign tbl_wstrb = request_strb;

endmodule
