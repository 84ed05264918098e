// One 256x64 SRAM macro with its output pin register.
module sram_256x64 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        func_enable,
    input  wire        func_write,
    input  wire [7:0]  func_address,
    input  wire [63:0] func_data,
    input  wire        bist_enable,
    input  wire        bist_access,
    input  wire        bist_write,
    input  wire [7:0]  bist_address,
    input  wire [63:0] bist_data,
    output reg  [63:0] data_out
);

    wire [63:0] macro_data_out;

    // MACRO
    // A_BIST_CLK shares the A_CLK net, because the macro's timing model
    // times A_DOUT from A_CLK only.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (func_enable),
        .A_WEN       (func_write),
        .A_REN       (~func_write),
        .A_ADDR      (func_address),
        .A_DIN       (func_data),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data_out),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_enable),
        .A_BIST_MEN  (bist_access),
        .A_BIST_WEN  (bist_write),
        .A_BIST_REN  (~bist_write),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_data),
        .A_BIST_BM   ({64{1'b1}})
    );

    // PIN REGISTER
    // Nothing else may sit on A_DOUT: about 1.6 ns of the period is left
    // after the macro's access time at the slow corner.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_out <= 64'd0;
        end else begin
            data_out <= macro_data_out;
        end
    end

endmodule
