// ============================================================================
// top_hold.v
// Small top around launceston for flat hold timing
// ============================================================================

module launceston_top (
    input          pix_clk,
    input          rst_n,
    input          scan_en,
    input          in_valid,
    input          in_sof,
    input          in_sol,
    input  [39:0]  in_data,
    output         out_valid,
    output         out_sof,
    output         out_sol,
    output [39:0]  out_data,
    input  [319:0] pd_in,
    output [319:0] pd_out,
    input  [15:0]  scan_in,
    output [15:0]  scan_out
);

    wire clock_trunk;
    wire clock_block_branch;
    wire clock_spare_branch_1;
    wire clock_spare_branch_2;
    wire clock_spare_branch_3;
    wire clock_spare_leaf_1;
    wire clock_spare_leaf_2;
    wire clock_block_pin;

    // Clock root
    BUFx24_ASAP7_75t_L clock_root (.A(pix_clk), .Y(clock_trunk));

    // Branches
    // Branches 1 to 3 stand for the rest of a top's tree and drive only wire.
    BUFx16f_ASAP7_75t_L clock_branch_0 (.A(clock_trunk), .Y(clock_block_branch));
    BUFx16f_ASAP7_75t_L clock_branch_1 (.A(clock_trunk), .Y(clock_spare_branch_1));
    BUFx16f_ASAP7_75t_L clock_branch_2 (.A(clock_trunk), .Y(clock_spare_branch_2));
    BUFx16f_ASAP7_75t_L clock_branch_3 (.A(clock_trunk), .Y(clock_spare_branch_3));

    // Leaves
    BUFx12f_ASAP7_75t_L clock_leaf_0 (.A(clock_block_branch), .Y(clock_block_pin));
    BUFx12f_ASAP7_75t_L clock_leaf_1 (.A(clock_block_branch), .Y(clock_spare_leaf_1));
    BUFx12f_ASAP7_75t_L clock_leaf_2 (.A(clock_block_branch), .Y(clock_spare_leaf_2));

    // Block
    launceston block (
        .pix_clk   (clock_block_pin),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (in_valid),
        .in_sof    (in_sof),
        .in_sol    (in_sol),
        .in_data   (in_data),
        .out_valid (out_valid),
        .out_sof   (out_sof),
        .out_sol   (out_sol),
        .out_data  (out_data),
        .pd_in     (pd_in),
        .pd_out    (pd_out),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

endmodule
