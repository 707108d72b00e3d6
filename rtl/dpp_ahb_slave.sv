// ---------------------------------------------------------------------------
// dpp_ahb_slave.sv  AHB-Lite slave for registers and tables
// ---------------------------------------------------------------------------

module dpp_ahb_slave (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  input  logic        ahb_hsel,
  // Byte lanes and the NONSEQ or SEQ distinction play no part in word accesses.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  output logic        reg_write,
  output logic [9:2]  reg_waddr,
  output logic [31:0] reg_wdata,
  output logic [9:2]  reg_raddr,
  input  logic [31:0] reg_rdata,
  input  logic        cfg_write,
  input  logic        table_allowed,

  output logic        table_start,
  output logic        table_sel,
  output logic        table_write,
  output logic [7:0]  table_addr,
  output logic        table_half,
  output logic [47:0] table_wdata,
  input  logic        table_busy,
  input  logic        table_done,
  input  logic        table_error,
  input  logic [47:0] table_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    R_WRITE,
    TABLE,
    TABLE_WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state;
  logic [11:2] addr_q;
  logic        write_q;
  logic [15:0] r_hold;
  logic        take;
  logic        take_table;
  logic        take_r_write;
  logic        refuse;
  logic [31:0] table_read_data;

  // ===========================================================================
  // Address phase
  // ===========================================================================

  // A table access is refused in its address phase. A configuration write in
  // its data phase at that moment counts as pending, so a change of run can
  // never slip in ahead of an access already accepted.
  assign take         = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign take_table   = ahb_haddr[11:10] != 2'b00;
  assign take_r_write = ahb_haddr[11] && ahb_haddr[2] && ahb_hwrite;
  assign refuse       = ahb_hsize != 3'b010 || (take_table && (!table_allowed || cfg_write));

  assign reg_raddr = ahb_haddr[9:2];

  // ===========================================================================
  // Register and table ports
  // ===========================================================================

  assign reg_write = state == WRITE;
  assign reg_waddr = addr_q[9:2];
  assign reg_wdata = ahb_hwdata;

  // Writing R of a background entry only fills the holding register, which
  // the next write of B sends along.
  assign table_sel   = addr_q[11];
  assign table_write = write_q;
  assign table_addr  = table_sel ? addr_q[10:3] : addr_q[9:2];
  assign table_half  = table_sel && addr_q[2];
  assign table_wdata = table_sel ? {ahb_hwdata, r_hold} : {32'd0, ahb_hwdata[15:0]};
  assign table_start = state == TABLE;

  assign table_read_data = table_sel && !table_half ? table_rdata[47:16] : {16'd0, table_rdata[15:0]};

  // ===========================================================================
  // Data phase
  // ===========================================================================

  always_ff @(posedge clk_fabric or negedge rst_fabric_n) begin
    if (!rst_fabric_n) begin
      state         <= IDLE;
      addr_q        <= '0;
      write_q       <= 1'b0;
      r_hold        <= '0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      ahb_hrdata    <= '0;
    end else begin
      case (state)
        TABLE: begin
          state <= TABLE_WAIT;
        end

        TABLE_WAIT: begin
          if (table_done && !table_error) begin
            ahb_hrdata    <= table_read_data;
            ahb_hreadyout <= 1'b1;
            state         <= IDLE;
          end else if (table_done || !table_busy) begin
            ahb_hrdata <= '0;
            ahb_hresp  <= 1'b1;
            state      <= ERROR_FIRST;
          end
        end

        ERROR_FIRST: begin
          ahb_hreadyout <= 1'b1;
          state         <= ERROR_SECOND;
        end

        default: begin
          if (state == R_WRITE) begin
            r_hold <= ahb_hwdata[15:0];
          end
          ahb_hresp <= 1'b0;
          state     <= IDLE;
          if (take) begin
            addr_q  <= ahb_haddr[11:2];
            write_q <= ahb_hwrite;
            if (refuse) begin
              ahb_hrdata    <= '0;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
              state         <= ERROR_FIRST;
            end else if (take_r_write) begin
              state <= R_WRITE;
            end else if (take_table) begin
              ahb_hreadyout <= 1'b0;
              state         <= TABLE;
            end else if (ahb_hwrite) begin
              state <= WRITE;
            end else begin
              ahb_hrdata <= reg_rdata;
            end
          end
        end
      endcase
    end
  end

endmodule
