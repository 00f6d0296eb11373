// Bank model of the two-port SRAM: one-cycle reads, undefined data where the two ports meet.

// TEST HOOKS
// The testbench sees the banks only through these variables, never by a path into the design.
// It counts each bank's clock edges to tell a still clock, and the edges at which a bank is
// written on port A and read on port B. It can set one bin of every bank to a given count while
// the banks are idle, to reach counts that no short run can.
package mev_bank_hook;
    int unsigned banks = 0;
    longint unsigned clock_edges [32];
    longint unsigned read_write_edges [32];
    int unsigned preload_serial = 0;
    bit [8:0] preload_bin = '0;
    bit [31:0] preload_value = '0;

    function automatic int unsigned enrol();
        enrol = banks;
        banks = banks + 1;
    endfunction
endpackage

module RM_IHPSG13_2P_512x32_c2_bm_bist (
    input         A_CLK,
    input         A_MEN,
    input         A_WEN,
    input         A_REN,
    input  [8:0]  A_ADDR,
    input  [31:0] A_DIN,
    input         A_DLY,
    output reg [31:0] A_DOUT,
    input  [31:0] A_BM,
    input         A_BIST_CLK,
    input         A_BIST_EN,
    input         A_BIST_MEN,
    input         A_BIST_WEN,
    input         A_BIST_REN,
    input  [8:0]  A_BIST_ADDR,
    input  [31:0] A_BIST_DIN,
    input  [31:0] A_BIST_BM,
    input         B_CLK,
    input         B_MEN,
    input         B_WEN,
    input         B_REN,
    input  [8:0]  B_ADDR,
    input  [31:0] B_DIN,
    input         B_DLY,
    output reg [31:0] B_DOUT,
    input  [31:0] B_BM,
    input         B_BIST_CLK,
    input         B_BIST_EN,
    input         B_BIST_MEN,
    input         B_BIST_WEN,
    input         B_BIST_REN,
    input  [8:0]  B_BIST_ADDR,
    input  [31:0] B_BIST_DIN,
    input  [31:0] B_BIST_BM
);

    // Contents are undefined at power-up.
    reg [31:0] memory [0:511];

    // Last access of each port, so the other port can tell that both met on one edge.
    time       a_time;
    reg  [8:0] a_addr;
    reg        a_write;
    time       b_time;
    reg  [8:0] b_addr;
    reg        b_write;

    initial begin
        a_time = 0;
        b_time = 0;
        a_write = 1'b0;
        b_write = 1'b0;
    end

    // PORT A
    always @(posedge A_CLK) begin
        if (A_MEN) begin
            if (A_WEN)
                memory[A_ADDR] <= (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
            if (A_REN)
                A_DOUT <= memory[A_ADDR];
            if ($time == b_time && A_ADDR == b_addr && (A_WEN || b_write)) begin
                if (A_REN)
                    A_DOUT <= 32'bx;
                if (b_write)
                    B_DOUT <= 32'bx;
                if (A_WEN && b_write)
                    memory[A_ADDR] <= 32'bx;
            end
            a_time = $time;
            a_addr = A_ADDR;
            a_write = A_WEN;
        end
    end

    // PORT B
    always @(posedge B_CLK) begin
        if (B_MEN) begin
            if (B_WEN)
                memory[B_ADDR] <= (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);
            if (B_REN)
                B_DOUT <= memory[B_ADDR];
            if ($time == a_time && B_ADDR == a_addr && (B_WEN || a_write)) begin
                if (B_REN)
                    B_DOUT <= 32'bx;
                if (a_write)
                    A_DOUT <= 32'bx;
                if (B_WEN && a_write)
                    memory[B_ADDR] <= 32'bx;
            end
            b_time = $time;
            b_addr = B_ADDR;
            b_write = B_WEN;
        end
    end

    // UNKNOWN CONTROLS
    // An unknown enable or write address may write anywhere, so the whole array becomes unknown.
    integer index;
    always @(posedge A_CLK) begin
        if (^{A_MEN, A_WEN} === 1'bx || (A_MEN && A_WEN && ^A_ADDR === 1'bx))
            for (index = 0; index < 512; index = index + 1)
                memory[index] <= 32'bx;
    end

    always @(posedge B_CLK) begin
        if (^{B_MEN, B_WEN} === 1'bx || (B_MEN && B_WEN && ^B_ADDR === 1'bx))
            for (index = 0; index < 512; index = index + 1)
                memory[index] <= 32'bx;
    end

    // TEST HOOKS
    // Icarus writes package variables only through an import.
    import mev_bank_hook::*;

    int unsigned hook_index;
    initial hook_index = enrol();

    always @(posedge A_CLK) begin
        clock_edges[hook_index] = clock_edges[hook_index] + 1;
        if (A_MEN !== 1'b0 && A_WEN !== 1'b0 && B_MEN !== 1'b0 && B_REN !== 1'b0)
            read_write_edges[hook_index] = read_write_edges[hook_index] + 1;
    end

    always @(preload_serial)
        memory[preload_bin] = preload_value;

    // TIE-OFFS
    always @(posedge A_CLK) begin
        if (A_DLY !== 1'b1 || B_DLY !== 1'b1)
            $error("bank model: A_DLY and B_DLY must be tied to 1");
        if (A_BIST_EN !== 1'b0 || B_BIST_EN !== 1'b0)
            $error("bank model: the BIST ports must stay disabled");
    end

endmodule
