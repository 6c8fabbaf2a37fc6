// Stuck-at-1 cell in map macro M4 (u_map_store pair 1, u_map1): bit 7 of word 0x5A
`timescale 1ns/1ps

module stuck_cell_fault (
    input wire clk
);

    bit selected = 1'b0;

    function automatic bit path_contains(input string path, input string part);
        for (int i = 0; i + part.len() <= path.len(); i++)
            if (path.substr(i, i + part.len() - 1) == part)
                return 1'b1;
        return 1'b0;
    endfunction

    initial selected = path_contains($sformatf("%m"), "pair[1].u_map1");

    // Set on the falling edge, after any write of the rising edge, so every read sees it.
    always @(negedge clk)
        if (selected)
            SRAM_1P_behavioral_bm_bist.memory[8'h5A][7] = 1'b1;

endmodule

bind SRAM_1P_behavioral_bm_bist stuck_cell_fault u_stuck_cell (.clk(A_BIST_CLK));
