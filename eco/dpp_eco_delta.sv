// ---------------------------------------------------------------------------
// dpp_eco_delta.sv  Logic the ECO adds to the base netlist
// ---------------------------------------------------------------------------

// Each port joins a net of the routed base design or a new flop. Together
// with the new flops this module turns the base netlist into the changed
// revision, which the equivalence check proves against the patched RTL.
module dpp_eco_delta (
    // CLASSIFY read-back
    input  logic        ahb_hsel,
    input  logic        ahb_hready,
    input  logic        ahb_htrans_seq,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [11:2] ahb_haddr,
    input  logic [2:0]  ahb_state,
    input  logic        write_classify,
    input  logic [7:0]  write_level,
    input  logic [7:0]  ht_level,
    input  logic [7:0]  hrdata_base,
    output logic [7:0]  hrdata_next,

    // Per-spectrum copies
    input  logic [7:0]  cfg_ht_level,
    input  logic        pending_load,
    input  logic [7:0]  pending_ht_level,
    output logic [7:0]  pending_next,
    input  logic        norm_load,
    input  logic [7:0]  norm_ht_level,
    output logic [7:0]  norm_next,
    input  logic        classify_load,
    input  logic [7:0]  classify_ht_level,
    output logic [7:0]  classify_next,

    // Accept term
    input  logic [7:0]  peak_byte,
    input  logic [7:0]  min_width,
    output logic [7:0]  min_width_used
);

    // Data phase of a CLASSIFY read, as the bus slave loads its read data
    logic read_state;
    logic read_classify;

    assign read_state    = ahb_state != 3'd3 && ahb_state != 3'd4 && ahb_state != 3'd5;
    assign read_classify = read_state && ahb_hsel && ahb_hready && ahb_htrans_seq && !ahb_hwrite
                        && ahb_hsize == 3'b010 && ahb_haddr == 10'h007;

    // The base read data is zero in these bits for CLASSIFY
    assign hrdata_next = hrdata_base | ({8{read_classify}} & (write_classify ? write_level : ht_level));

    assign pending_next  = pending_load ? cfg_ht_level : pending_ht_level;
    assign norm_next     = norm_load ? pending_ht_level : norm_ht_level;
    assign classify_next = classify_load ? norm_ht_level : classify_ht_level;

    // A run whose peak byte is below the level passes the width test,
    // because the minimum width it is compared with reads zero.
    assign min_width_used = (peak_byte < classify_ht_level) ? 8'd0 : min_width;

endmodule
