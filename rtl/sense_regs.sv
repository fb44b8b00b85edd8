module sense_regs
    import sense_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,

    input  logic              cfg_req,
    input  config_transfer_t  cfg_data,
    output logic              cfg_ack,
    output logic [2:0]        cfg_tag,

    input  logic              whiten_req,
    input  whiten_transfer_t  whiten_data_in,
    output logic              whiten_ack,
    output logic [2:0]        whiten_tag,

    output logic              status_req,
    output status_transfer_t  status_data,
    input  logic              status_ack,

    output logic              fetch_request,

    output logic              cfg_valid,
    output logic              cfg_accel,
    output logic [2:0]        cfg_coil_config,
    output logic [63:0]       cfg_weight,

    input  logic [7:0]        configs_in_use,
    input  logic              length_error,
    input  logic              loader_busy,
    input  logic              output_busy,
    input  logic              pivot_fault,

    output logic              whiten_valid,
    input  logic              whiten_ready,
    output logic [2:0]        whiten_config,
    output logic [5:0]        whiten_entry,
    output logic [31:0]       whiten_data
);

    // synchronizers
    logic cfg_req_sync;
    logic whiten_req_sync;
    logic status_ack_sync;

    sense_sync u_cfg_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cfg_req),
        .q     (cfg_req_sync)
    );

    sense_sync u_whiten_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (whiten_req),
        .q     (whiten_req_sync)
    );

    // restarts high, so the sender waits for the ring side to drop its acknowledge
    sense_sync #(.RESET_VALUE(1'b1)) u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_ack),
        .q     (status_ack_sync)
    );

    // configuration receive
    // cfg_tag is the tag of the last transfer taken. A core reset clears it with the
    // acknowledge, and the core may then take the same transfer again while its
    // request is still high; the ring side ends each transfer on its own tag alone.
    logic cfg_capture;

    assign cfg_capture = cfg_req_sync && !cfg_ack;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack         <= 1'b0;
            cfg_valid       <= 1'b0;
            fetch_request   <= 1'b1;
            cfg_tag         <= 3'd0;
            cfg_accel       <= 1'b0;
            cfg_coil_config <= 3'd0;
            cfg_weight      <= 64'd0;
        end else if (cfg_capture) begin
            cfg_ack         <= 1'b1;
            cfg_valid       <= 1'b1;
            fetch_request   <= 1'b0;
            cfg_tag         <= cfg_data.tag;
            cfg_accel       <= cfg_data.accel;
            cfg_coil_config <= cfg_data.coil_config;
            cfg_weight      <= cfg_data.weight;
        end else if (!cfg_req_sync) begin
            cfg_ack <= 1'b0;
        end
    end

    // sticky status
    logic length_error_clear;
    logic length_error_sticky;

    assign length_error_clear = cfg_capture && cfg_data.clear_mask[STATUS_LENGTH_ERROR];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            length_error_sticky <= 1'b0;
        end else begin
            length_error_sticky <= length_error || (length_error_sticky && !length_error_clear);
        end
    end

    // reserved pivot fault hold, kept for the respin that adds the set from
    // pivot_fault. with only the clear it stays at zero, and its input is not a
    // constant, which synthesis would fold in spite of the keep attribute
    (* keep *) logic pivot_fault_hold;
    logic            pivot_fault_clear;

    assign pivot_fault_clear = cfg_capture && cfg_data.clear_mask[STATUS_PIVOT_FAULT];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pivot_fault_hold <= 1'b0;
        end else begin
            pivot_fault_hold <= pivot_fault_hold && !pivot_fault_clear;
        end
    end

    // status snapshot sender
    logic       status_load;
    logic [7:0] status_word;
    logic [4:0] status_holdoff;

    // After a core reset the ring side may still see the old request and capture
    // the hold register, so the first new snapshot waits 32 core cycles, longer
    // than three ring cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_holdoff <= 5'd31;
        end else if (status_holdoff != 5'd0) begin
            status_holdoff <= status_holdoff - 5'd1;
        end
    end

    assign status_load = !status_req && !status_ack_sync && (status_holdoff == 5'd0);

    always_comb begin
        status_word                      = 8'd0;
        status_word[STATUS_LENGTH_ERROR] = length_error_sticky;
        status_word[STATUS_PIVOT_FAULT]  = pivot_fault_hold;
        status_word[STATUS_CONFIGURED]   = cfg_valid;
        status_word[STATUS_BUSY]         = loader_busy || output_busy;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_req <= 1'b0;
        end else if (status_load) begin
            status_req <= 1'b1;
        end else if (status_req && status_ack_sync) begin
            status_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (status_load) begin
            status_data.status <= status_word;
            status_data.tag    <= cfg_tag;
        end
    end

    // whitening receive
    logic whiten_held;
    logic whiten_withdrawn;
    logic whiten_capture;
    logic whiten_done;

    assign whiten_capture = whiten_req_sync && !whiten_held && !whiten_valid && !whiten_ack;
    assign whiten_done    = whiten_valid && whiten_ready;

    logic [2:0] whiten_held_tag;

    always_ff @(posedge clk) begin
        if (whiten_capture) begin
            whiten_config   <= whiten_data_in.coil_config;
            whiten_entry    <= whiten_data_in.entry;
            whiten_data     <= whiten_data_in.data;
            whiten_held_tag <= whiten_data_in.tag;
        end
    end

    // the request can fall before the acknowledge only after a reset on either
    // side, and then the write is dropped or finished without an acknowledge,
    // because a late acknowledge would be taken for that of the next write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            whiten_held <= 1'b0;
        end else if (whiten_capture) begin
            whiten_held <= 1'b1;
        end else if (!whiten_req_sync || !configs_in_use[whiten_config]) begin
            whiten_held <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            whiten_valid <= 1'b0;
        end else if (whiten_held && whiten_req_sync && !configs_in_use[whiten_config]) begin
            whiten_valid <= 1'b1;
        end else if (whiten_ready) begin
            whiten_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            whiten_withdrawn <= 1'b0;
        end else if (whiten_done) begin
            whiten_withdrawn <= 1'b0;
        end else if (whiten_valid && !whiten_req_sync) begin
            whiten_withdrawn <= 1'b1;
        end
    end

    // whiten_tag is the tag of the last write acknowledged. After a core reset the same
    // write can be taken and acknowledged again; the ring side ends each write on its
    // own tag alone, as for the configuration transfer.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            whiten_ack <= 1'b0;
            whiten_tag <= 3'd0;
        end else if (whiten_done) begin
            whiten_ack <= whiten_req_sync && !whiten_withdrawn;
            if (whiten_req_sync && !whiten_withdrawn) begin
                whiten_tag <= whiten_held_tag;
            end
        end else if (!whiten_req_sync) begin
            whiten_ack <= 1'b0;
        end
    end

endmodule
