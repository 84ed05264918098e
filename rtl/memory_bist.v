// March C- test of all six SRAMs in parallel through their BIST ports.
module memory_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         bist_mode,
    output reg          bist_enable,
    output reg          bist_access,
    output reg          bist_write,
    output reg  [7:0]   bist_address,
    output wire [63:0]  bist_data,
    input  wire [383:0] bist_data_out,
    output reg          bist_done,
    output reg          bist_fail
);

    // The six March C- elements, in order:
    // up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, down r0
    localparam [2:0] LAST_ELEMENT = 3'd5;

    wire bist_mode_synced;

    synchronizer u_mode_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bist_mode),
        .q     (bist_mode_synced)
    );

    // SEQUENCER
    reg       started;
    reg       running;
    reg [2:0] element;
    reg       step;
    reg [7:0] address;

    wire single_step  = (element == 3'd0) | (element == LAST_ELEMENT);
    wire descending   = (element >= 3'd3);
    wire write_op     = (element == 3'd0) | step;
    wire rising_value = (element == 3'd1) | (element == 3'd3);
    wire falling_value = (element == 3'd2) | (element == 3'd4);
    wire value_bit    = (rising_value & step) | (falling_value & ~step);
    wire last_step    = single_step | step;
    wire last_address = descending ? (address == 8'd0) : (address == 8'd255);
    wire [2:0] element_next = element + 1'b1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
            running <= 1'b0;
            element <= 3'd0;
            step    <= 1'b0;
            address <= 8'd0;
        end else if (!started) begin
            if (bist_mode_synced) begin
                started <= 1'b1;
                running <= 1'b1;
            end
        end else if (running) begin
            if (!last_step) begin
                step <= 1'b1;
            end else begin
                step <= 1'b0;
                if (!last_address) begin
                    address <= descending ? address - 1'b1 : address + 1'b1;
                end else if (element == LAST_ELEMENT) begin
                    running <= 1'b0;
                end else begin
                    element <= element_next;
                    address <= (element_next >= 3'd3) ? 8'd255 : 8'd0;
                end
            end
        end
    end

    // ISSUE
    reg data_bit;
    reg issue_read;
    reg issue_expect;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bist_enable  <= 1'b0;
            bist_access  <= 1'b0;
            bist_write   <= 1'b0;
            bist_address <= 8'd0;
            data_bit     <= 1'b0;
            issue_read   <= 1'b0;
            issue_expect <= 1'b0;
        end else begin
            bist_enable  <= bist_mode_synced;
            bist_access  <= running;
            bist_write   <= running & write_op;
            bist_address <= address;
            data_bit     <= value_bit;
            issue_read   <= running & ~write_op;
            issue_expect <= value_bit;
        end
    end

    assign bist_data = {64{data_bit}};

    // COMPARE
    // Read data reaches the pin registers two cycles after the issue cycle. Each bank's compare is
    // registered next to its bank and the six results are joined one cycle later, because a single
    // compare over all six banks spans the SRAM column.
    reg       read_stage1;
    reg       read_stage2;
    reg       read_stage3;
    reg       expect_stage1;
    reg       expect_stage2;
    reg [5:0] bank_mismatch;

    wire [5:0] bank_differs;

    genvar bank;
    generate
        for (bank = 0; bank < 6; bank = bank + 1) begin : g_bank
            assign bank_differs[bank] = bist_data_out[bank * 64 +: 64] != {64{expect_stage2}};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage1   <= 1'b0;
            read_stage2   <= 1'b0;
            read_stage3   <= 1'b0;
            expect_stage1 <= 1'b0;
            expect_stage2 <= 1'b0;
            bank_mismatch <= 6'd0;
            bist_done     <= 1'b0;
            bist_fail     <= 1'b0;
        end else begin
            read_stage1   <= issue_read;
            read_stage2   <= read_stage1;
            read_stage3   <= read_stage2;
            expect_stage1 <= issue_expect;
            expect_stage2 <= expect_stage1;
            bank_mismatch <= read_stage2 ? bank_differs : 6'd0;
            bist_fail     <= bist_fail | (|bank_mismatch);
            bist_done     <= bist_done | (started & ~running & ~issue_read & ~read_stage1 & ~read_stage2 & ~read_stage3);
        end
    end

endmodule
