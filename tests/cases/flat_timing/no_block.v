// ---------------------------------------------------------------------------
// no_block.v
// Block netlist without the block's module
// ---------------------------------------------------------------------------
// Given in place of the engine's netlist, it leaves the engine instances
// without a body, so the flat timing check must fail at the link.

module spare_block (
    input  wire data_in,
    output wire data_out
);
    assign data_out = data_in;
endmodule
