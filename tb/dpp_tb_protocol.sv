// ---------------------------------------------------------------------------
// dpp_tb_protocol.sv  Bus and result stream protocol checker
// ---------------------------------------------------------------------------

module dpp_tb_protocol (
    input  logic        clk_fabric,
    input  logic        rst_fabric_n,
    input  logic        armed,
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hready,
    input  logic        ahb_hwrite,
    input  logic        ahb_hreadyout,
    input  logic        ahb_hresp,
    input  logic [31:0] ahb_hrdata,
    input  logic        res_valid,
    input  logic        res_ready,
    input  logic [63:0] res_data,
    input  logic        irq,
    output int          errors
);

  // -------------------------------------------------------------------------
  // State seen in the previous cycle
  // -------------------------------------------------------------------------

  bit          previous_seen;
  bit          data_phase;
  bit          register_read_phase;
  bit          read_phase;
  bit          table_write_phase;
  logic        previous_valid;
  logic        previous_ready;
  logic [63:0] previous_data;
  logic        previous_hresp;
  logic        previous_hreadyout;
  logic [31:0] previous_hrdata;
  real         previous_time;
  real         reset_time;

  initial begin
    errors              = 0;
    previous_seen       = 0;
    data_phase          = 0;
    register_read_phase = 0;
    read_phase          = 0;
    table_write_phase   = 0;
    reset_time          = -1.0;
  end

  always @(negedge rst_fabric_n) reset_time = $realtime;

  function automatic void report(input string message);
    errors++;
    if (errors <= 20) $display("%0.1f ns  error: %s", $realtime, message);
  endfunction

  // -------------------------------------------------------------------------
  // Checks, on settled values at the falling edge
  // -------------------------------------------------------------------------

  always @(negedge clk_fabric) begin
    if (rst_fabric_n !== 1'b1 || armed !== 1'b1) begin
      previous_seen       = 0;
      data_phase          = 0;
      register_read_phase = 0;
      read_phase          = 0;
      table_write_phase   = 0;

      // outputs held in fabric reset
      if (armed === 1'b1 && rst_fabric_n === 1'b0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0)
          report("AHB outputs not idle during rst_fabric_n");
        if (res_valid !== 1'b0 || irq !== 1'b0) report("res_valid or irq high during rst_fabric_n");
      end
    end else begin
      if (reset_time > previous_time) begin
        previous_seen       = 0;
        data_phase          = 0;
        register_read_phase = 0;
        read_phase          = 0;
        table_write_phase   = 0;
      end

      // known control outputs
      // The unknown-value checks act only in a four-state simulator and the
      // sign-off bench runs in two states, so the four-state run is tests/xprop.
      if ($isunknown({ahb_hreadyout, ahb_hresp, res_valid, irq})) report("control output unknown after reset");
      if (res_valid === 1'b1 && $isunknown(res_data)) report("res_data unknown while res_valid");

      // result stream holds an offered record
      if (previous_seen && previous_valid === 1'b1 && previous_ready !== 1'b1) begin
        if (res_valid !== 1'b1) report("res_valid withdrawn without a handshake");
        else if (res_data !== previous_data) report("res_data changed while waiting for res_ready");
      end

      // slave outside its data phase
      if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        report("slave not OKAY with HREADYOUT high outside its data phase");

      // two-cycle ERROR response
      if (previous_seen && previous_hresp === 1'b1 && previous_hreadyout === 1'b0) begin
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) report("ERROR response not completed in its second cycle");
      end
      if (ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1) begin
        if (!previous_seen || previous_hresp !== 1'b1 || previous_hreadyout !== 1'b0)
          report("ERROR response without its first cycle");
      end

      // register read data known; memory words may be unknown until written
      if (data_phase && register_read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && $isunknown(ahb_hrdata))
        report("HRDATA unknown at the end of a read");

      // HRDATA held outside reads, zero in ERROR, free as a table write ends
      if (previous_seen && ahb_hrdata !== previous_hrdata) begin
        if (ahb_hresp === 1'b1) begin
          if (ahb_hrdata !== 32'h0) report("HRDATA nonzero during an ERROR response");
        end else if (!(data_phase && (read_phase || table_write_phase))) begin
          report("HRDATA changed outside the data phase of a read");
        end
      end

      // next data phase
      if (ahb_hready === 1'b1) begin
        data_phase          = (ahb_hsel === 1'b1) && (ahb_htrans[1] === 1'b1);
        register_read_phase = data_phase && (ahb_hwrite === 1'b0) && (ahb_haddr < 12'h400);
        read_phase          = data_phase && (ahb_hwrite === 1'b0);
        table_write_phase   = data_phase && (ahb_hwrite === 1'b1) && (ahb_haddr >= 12'h400)
                            && !(ahb_haddr[11] && ahb_haddr[2]);
      end

      previous_seen      = 1;
      previous_valid     = res_valid;
      previous_ready     = res_ready;
      previous_data      = res_data;
      previous_hresp     = ahb_hresp;
      previous_hreadyout = ahb_hreadyout;
      previous_hrdata    = ahb_hrdata;
    end
    previous_time = $realtime;
  end

endmodule
