// Bank read port

module read_port (
    input  wire         clock,
    input  wire         reset_n,
    input  wire         scan_en,
    input  wire         resume_done,
    input  wire         rd_req_valid,
    input  wire [11:0]  rd_req_addr,
    output reg          rd_req_ready,
    output reg          rd_rsp_valid,
    output reg  [31:0]  rd_rsp_data,
    input  wire         rd_rsp_ready,
    output reg  [7:0]   read_select,
    output reg  [8:0]   read_row,
    input  wire [7:0]   bank_read_valid,
    input  wire [255:0] bank_read_data
);

    localparam [3:0] CAPACITY = 4'd9;

    wire         request_accept;
    wire         response_accept;
    reg  [3:0]   outstanding;
    reg  [3:0]   outstanding_next;

    wire         request_clock;
    wire         return_clock;
    reg          return_valid;
    reg  [31:0]  return_data;
    reg  [31:0]  return_data_next;
    wire         return_any;

    reg  [31:0]  queue_data [0:7];
    wire         queue_clock;
    reg  [2:0]   queue_head;
    reg  [2:0]   queue_tail;
    reg  [3:0]   queue_count;
    wire         queue_empty;
    wire         output_free;
    wire         queue_pop;
    wire         queue_push;

    integer bank;

    assign request_accept = rd_req_valid & rd_req_ready;
    assign response_accept = rd_rsp_valid & rd_rsp_ready;

    // Keep a place for every response in flight
    always @(*) begin
        outstanding_next = outstanding;
        if (request_accept && !response_accept) begin
            outstanding_next = outstanding + 4'd1;
        end else if (response_accept && !request_accept) begin
            outstanding_next = outstanding - 4'd1;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            outstanding <= 4'd0;
            rd_req_ready <= 1'b0;
        end else begin
            outstanding <= outstanding_next;
            rd_req_ready <= resume_done & (outstanding_next < CAPACITY);
        end
    end

    // r0 request register
    clock_gate u_request_gate (
        .CLK  (clock),
        .GATE (request_accept),
        .SCE  (scan_en),
        .GCLK (request_clock)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_select <= 8'd0;
        end else begin
            read_select <= 8'd0;
            if (request_accept) begin
                read_select[rd_req_addr[11:9]] <= 1'b1;
            end
        end
    end

    always @(posedge request_clock) begin
        read_row <= rd_req_addr[8:0];
    end

    // r3 return register
    always @(*) begin
        return_data_next = 32'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            if (bank_read_valid[bank]) begin
                return_data_next = return_data_next | bank_read_data[32 * bank +: 32];
            end
        end
    end

    assign return_any = |bank_read_valid;

    clock_gate u_return_gate (
        .CLK  (clock),
        .GATE (return_any),
        .SCE  (scan_en),
        .GCLK (return_clock)
    );

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            return_valid <= 1'b0;
        end else begin
            return_valid <= return_any;
        end
    end

    always @(posedge return_clock) begin
        return_data <= return_data_next;
    end

    // r4 response register and response queue
    assign queue_empty = (queue_count == 4'd0);
    assign output_free = ~rd_rsp_valid | rd_rsp_ready;
    assign queue_pop = output_free & ~queue_empty;
    assign queue_push = return_valid & ~(output_free & queue_empty);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            rd_rsp_valid <= 1'b0;
        end else if (output_free) begin
            rd_rsp_valid <= ~queue_empty | return_valid;
        end
    end

    always @(posedge clock) begin
        if (output_free) begin
            rd_rsp_data <= queue_empty ? return_data : queue_data[queue_head];
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= 3'd0;
            queue_tail <= 3'd0;
            queue_count <= 4'd0;
        end else begin
            if (queue_push) begin
                queue_tail <= queue_tail + 3'd1;
            end
            if (queue_pop) begin
                queue_head <= queue_head + 3'd1;
            end
            if (queue_push && !queue_pop) begin
                queue_count <= queue_count + 4'd1;
            end else if (queue_pop && !queue_push) begin
                queue_count <= queue_count - 4'd1;
            end
        end
    end

    clock_gate u_queue_gate (
        .CLK  (clock),
        .GATE (queue_push),
        .SCE  (scan_en),
        .GCLK (queue_clock)
    );

    always @(posedge queue_clock) begin
        if (queue_push) begin
            queue_data[queue_tail] <= return_data;
        end
    end

endmodule
