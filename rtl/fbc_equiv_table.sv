// ============================================================================
// fbc_equiv_table.sv : flat label equivalence table
// ============================================================================

module fbc_equiv_table (
    input  logic       clk,
    input  logic       rst_n,
    input  logic [5:0] lookup_label,
    input  logic [5:0] lookup_copy,
    input  logic [5:0] lookup_valid,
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

    // The merge check compares the looked-up root with match_root, the run's
    // root.  The 64 compares of the merge update take compare_root, the
    // absorbed root, so the check does not wait for their wide fan.
    always_comb begin
        for (int label = 0; label < 64; label++) begin
            match[label] = root_of[label] == compare_root;
        end
    end

    // lookup_copy always equals lookup_label, and lookup_valid does whenever
    // the root is used.  Each drives the select of two root bits, which
    // divides the fan of the select lines by three.
    always_comb begin
        for (int i = 0; i < 2; i++) begin
            lookup_root[i]     = root_of[lookup_label][i];
            lookup_root[i + 2] = root_of[lookup_copy][i + 2];
            lookup_root[i + 4] = root_of[lookup_valid][i + 4];
        end
    end

    assign lookup_match = lookup_root == match_root;

    // Every label pointing at the absorbed root moves to the survivor in one
    // cycle, so a lookup returns a root.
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
