// ============================================================================
// fbc_equiv_table.sv : flat label equivalence table
// ============================================================================

module fbc_equiv_table (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [5:0] lookup_label,
    output logic [5:0] lookup_root,
    output logic       lookup_match,
    input  logic [5:0] match_root,
    input  logic [5:0] compare_root,
    input  logic       create,
    input  logic [5:0] create_label,
    input  logic       merge,
    input  logic [5:0] merge_root
);

    logic [5:0]  root_of [64];
    logic [63:0] match;

    // The merge check compares the looked-up root with its own copy of the
    // compare value, which always equals compare_root.  The 64 compares of
    // the merge update then stay off the check, so the compare value drives
    // six gates there instead of 384.
    always_comb begin
        for (int label = 0; label < 64; label++) begin
            match[label] = root_of[label] == compare_root;
        end
    end

    assign lookup_root  = root_of[lookup_label];
    assign lookup_match = lookup_root == match_root;

    // In a merge the compare value is the victim.  Every label pointing at
    // it moves to the survivor in one cycle, so a lookup returns a root.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int label = 0; label < 64; label++) begin
                root_of[label] <= 6'(label);
            end
        end else begin
            for (int label = 0; label < 64; label++) begin
                if (merge && match[label]) begin
                    root_of[label] <= merge_root;
                end else if (create && create_label == 6'(label)) begin
                    root_of[label] <= 6'(label);
                end
            end
        end
    end

endmodule
