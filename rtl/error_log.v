// Eight-entry log of replay slots that the scrubber could not correct.
module error_log (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       push,
    input  wire [6:0] push_slot,
    input  wire       pop,
    output wire       head_valid,
    output wire [6:0] head_slot,
    output reg  [3:0] count,
    output reg        overflow
);

    reg [6:0] entries [0:7];
    reg [2:0] read_pointer;
    reg [2:0] write_pointer;

    // A pop and a push in one cycle both happen, so a full log that is
    // popped as an entry arrives keeps the new entry.
    wire pop_taken  = pop & (count != 4'd0);
    wire full       = (count == 4'd8);
    wire push_taken = push & (~full | pop_taken);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer  <= 3'd0;
            write_pointer <= 3'd0;
            count         <= 4'd0;
            overflow      <= 1'b0;
        end else begin
            if (pop_taken) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push_taken) begin
                write_pointer <= write_pointer + 1'b1;
            end
            count    <= count + push_taken - pop_taken;
            overflow <= push & ~push_taken;
        end
    end

    always @(posedge clk) begin
        if (push_taken) begin
            entries[write_pointer] <= push_slot;
        end
    end

    assign head_valid = (count != 4'd0);
    assign head_slot  = head_valid ? entries[read_pointer] : 7'd0;

endmodule
