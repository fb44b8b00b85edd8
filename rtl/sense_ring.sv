module sense_ring
    import sense_pkg::*;
(
    input  logic              ring_clk,
    input  logic              ring_rst_n,

    input  logic              ring_in_valid,
    input  logic              ring_in_write,
    input  logic              ring_in_ack,
    input  logic [15:0]       ring_in_addr,
    input  logic [31:0]       ring_in_data,
    output logic              ring_out_valid,
    output logic              ring_out_write,
    output logic              ring_out_ack,
    output logic [15:0]       ring_out_addr,
    output logic [31:0]       ring_out_data,

    output logic              cfg_req,
    output config_transfer_t  cfg_data,
    input  logic              cfg_ack,
    input  logic [2:0]        cfg_taken_tag,

    output logic              whiten_req,
    output whiten_transfer_t  whiten_data,
    input  logic              whiten_ack,
    input  logic [2:0]        whiten_taken_tag,

    input  logic              status_req,
    input  status_transfer_t  status_data,
    output logic              status_ack,

    input  logic              fetch_request
);

    localparam logic [5:0]  NODE_BASE       = 6'b010000;
    localparam logic [9:0]  OFFSET_CONFIG   = 10'h000;
    localparam logic [9:0]  OFFSET_WEIGHT01 = 10'h001;
    localparam logic [9:0]  OFFSET_WEIGHT23 = 10'h002;
    localparam logic [9:0]  OFFSET_COMMIT   = 10'h003;
    localparam logic [9:0]  OFFSET_STATUS   = 10'h004;
    localparam logic [9:0]  OFFSET_ID       = 10'h005;
    localparam logic [31:0] ID_VALUE        = 32'h5345_4E53;
    localparam int          WHITEN_ENTRIES  = 36;

    // synchronizers
    logic cfg_ack_sync;
    logic whiten_ack_sync;
    logic status_req_sync;
    logic fetch_sync;
    logic [2:0] cfg_taken_sync;
    logic [2:0] whiten_taken_sync;

    // the acknowledges restart high, so a sender leaving reset waits until the
    // receiver has really dropped its acknowledge
    sense_sync #(.RESET_VALUE(1'b1)) u_cfg_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_ack),
        .q     (cfg_ack_sync)
    );

    sense_sync #(.RESET_VALUE(1'b1)) u_whiten_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (whiten_ack),
        .q     (whiten_ack_sync)
    );

    // restarts high, so that a status word whose request crosses a ring reset is
    // dropped: the mirror takes only words that the core loads after the release
    sense_sync #(.RESET_VALUE(1'b1)) u_status_req_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_req),
        .q     (status_req_sync)
    );

    // the tags of the last transfers that the core took, one synchronizer per bit
    sense_sync #(.WIDTH(3)) u_cfg_taken_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_taken_tag),
        .q     (cfg_taken_sync)
    );

    sense_sync #(.WIDTH(3)) u_whiten_taken_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (whiten_taken_tag),
        .q     (whiten_taken_sync)
    );

    sense_sync u_fetch_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (fetch_request),
        .q     (fetch_sync)
    );

    // slot decode
    logic       node_ready;
    logic [9:0] offset;
    logic       slot_hit;
    logic       is_config;
    logic       is_weight01;
    logic       is_weight23;
    logic       is_commit;
    logic       is_status;
    logic       is_id;
    logic       is_whiten;
    logic       whiten_entry_used;

    assign offset            = ring_in_addr[9:0];
    assign slot_hit          = node_ready && ring_in_valid && !ring_in_ack && ring_in_addr[15:10] == NODE_BASE;
    assign is_config         = offset == OFFSET_CONFIG;
    assign is_weight01       = offset == OFFSET_WEIGHT01;
    assign is_weight23       = offset == OFFSET_WEIGHT23;
    assign is_commit         = offset == OFFSET_COMMIT;
    assign is_status         = offset == OFFSET_STATUS;
    assign is_id             = offset == OFFSET_ID;
    assign is_whiten         = offset[9:8] == 2'b01 || offset[9:8] == 2'b10;
    assign whiten_entry_used = offset[5:0] < 6'(WHITEN_ENTRIES);

    // handshake state
    logic       cfg_pending;
    logic [2:0] cfg_tag;
    logic [2:0] cfg_next_tag;
    logic       cfg_busy;
    logic       whiten_busy;
    logic       mirror_valid;
    logic [2:0] mirror_tag;
    logic       mirror_length_error;
    logic       mirror_configured;
    logic       mirror_busy;
    (* keep *) logic mirror_pivot_fault;
    logic       status_fresh;

    assign cfg_busy     = cfg_req || cfg_ack_sync || cfg_pending;
    assign whiten_busy  = whiten_req || whiten_ack_sync;
    // A read is fresh once a word that arrived after the last transfer started carries
    // that transfer's tag, so the core loaded it after taking the transfer. Each start
    // empties the mirror, so a word that the mirror held over three transfers can never
    // match a tag that has come round. No word is fresh before the first transfer after
    // a ring reset has started.
    assign status_fresh = mirror_valid && cfg_tag != 3'd0 && mirror_tag == cfg_tag;

    // acceptance
    logic slot_accept;
    logic accept;
    logic write_accept;
    logic read_accept;

    always_comb begin
        slot_accept = 1'b1;
        if (ring_in_write) begin
            if (is_commit || is_status) begin
                slot_accept = !cfg_busy;
            end
            if (is_whiten && whiten_entry_used) begin
                slot_accept = !whiten_busy;
            end
        end else if (is_status) begin
            slot_accept = status_fresh;
        end
    end

    assign accept       = slot_hit && slot_accept;
    assign write_accept = accept && ring_in_write;
    assign read_accept  = accept && !ring_in_write;

    logic commit_write;
    logic clear_write;
    logic whiten_write;

    assign commit_write = write_accept && is_commit;
    assign clear_write  = write_accept && is_status;
    assign whiten_write = write_accept && is_whiten && whiten_entry_used;

    // shadow set
    logic        shadow_accel;
    logic [2:0]  shadow_coil_config;
    logic [63:0] shadow_weight;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            shadow_accel       <= 1'b0;
            shadow_coil_config <= 3'd0;
            shadow_weight      <= 64'd0;
        end else if (write_accept) begin
            if (is_config) begin
                shadow_accel       <= ring_in_data[0];
                shadow_coil_config <= ring_in_data[3:1];
            end
            if (is_weight01) begin
                shadow_weight[31:0] <= ring_in_data;
            end
            if (is_weight23) begin
                shadow_weight[63:32] <= ring_in_data;
            end
        end
    end

    // committed set
    logic        committed_accel;
    logic [2:0]  committed_coil_config;
    logic [63:0] committed_weight;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            committed_accel       <= 1'b0;
            committed_coil_config <= 3'd0;
            committed_weight      <= 64'd0;
        end else if (commit_write) begin
            committed_accel       <= shadow_accel;
            committed_coil_config <= shadow_coil_config;
            committed_weight      <= shadow_weight;
        end
    end

    // configuration sender
    // The core's request is a level. A transfer starts whenever it is high, no
    // transfer is in flight and the acknowledge is low, so a request and an
    // acknowledge that change on one core edge may pass their synchronizers in
    // either order without losing a request or starting a second transfer.
    logic cfg_launch;

    assign cfg_launch = commit_write || clear_write ||
                        ((cfg_pending || fetch_sync) && !cfg_req && !cfg_ack_sync);

    // A transfer ends when the core returns its tag. After a ring reset cfg_tag is 0,
    // and the first transfer takes the tag that follows the one that the core last
    // took, so neither a status word loaded before the core takes it nor an
    // acknowledge of an earlier transfer can match it. That first transfer starts no
    // earlier than two cycles after the release (the acknowledge's synchronizer
    // restarts high), when the core's tag has passed its synchronizer.
    assign cfg_next_tag = next_tag(cfg_tag != 3'd0 ? cfg_tag : cfg_taken_sync);

    // pending starts set, so the reset values go to the core once the ring leaves reset
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            cfg_req     <= 1'b0;
            cfg_pending <= 1'b1;
            cfg_tag     <= 3'd0;
        end else begin
            if (cfg_launch) begin
                cfg_req <= 1'b1;
                cfg_tag <= cfg_next_tag;
            end else if (cfg_req && cfg_taken_sync == cfg_tag) begin
                cfg_req <= 1'b0;
            end
            cfg_pending <= cfg_pending && !cfg_launch;
        end
    end

    // held configuration transfer
    // the reserved clear bit is gated by the mirror bit, so it carries zero in
    // this design and still has an input that synthesis cannot fold away
    config_transfer_t cfg_hold;
    (* keep *) logic  clear_pivot_fault;

    always_ff @(posedge ring_clk) begin
        if (cfg_launch) begin
            cfg_hold.accel       <= commit_write ? shadow_accel : committed_accel;
            cfg_hold.coil_config <= commit_write ? shadow_coil_config : committed_coil_config;
            cfg_hold.weight      <= commit_write ? shadow_weight : committed_weight;
            cfg_hold.clear_mask  <= 8'd0;
            cfg_hold.clear_mask[STATUS_LENGTH_ERROR] <= clear_write && ring_in_data[STATUS_LENGTH_ERROR];
            cfg_hold.tag         <= cfg_next_tag;
            clear_pivot_fault    <= clear_write && ring_in_data[STATUS_PIVOT_FAULT] && mirror_pivot_fault;
        end
    end

    always_comb begin
        cfg_data = cfg_hold;
        cfg_data.clear_mask[STATUS_PIVOT_FAULT] = clear_pivot_fault;
    end

    // whitening sender, with tags as for the configuration transfer
    logic [2:0] whiten_tag;
    logic [2:0] whiten_next_tag;

    assign whiten_next_tag = next_tag(whiten_tag != 3'd0 ? whiten_tag : whiten_taken_sync);

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            whiten_req <= 1'b0;
            whiten_tag <= 3'd0;
        end else if (whiten_write) begin
            whiten_req <= 1'b1;
            whiten_tag <= whiten_next_tag;
        end else if (whiten_req && whiten_taken_sync == whiten_tag) begin
            whiten_req <= 1'b0;
        end
    end

    always_ff @(posedge ring_clk) begin
        if (whiten_write) begin
            whiten_data.coil_config <= {offset[9], offset[7:6]};
            whiten_data.entry       <= offset[5:0];
            whiten_data.data        <= ring_in_data;
            whiten_data.tag         <= whiten_next_tag;
        end
    end

    // status mirror
    // the acknowledge restarts high, so a word held across a ring reset is dropped, and
    // a start of a configuration transfer empties the mirror
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            status_ack          <= 1'b1;
            mirror_valid        <= 1'b0;
            mirror_tag          <= 3'd0;
            mirror_length_error <= 1'b0;
            mirror_pivot_fault  <= 1'b0;
            mirror_configured   <= 1'b0;
            mirror_busy         <= 1'b0;
        end else if (status_req_sync && !status_ack) begin
            status_ack          <= 1'b1;
            mirror_valid        <= 1'b1;
            mirror_tag          <= status_data.tag;
            mirror_length_error <= status_data.status[STATUS_LENGTH_ERROR];
            mirror_pivot_fault  <= status_data.status[STATUS_PIVOT_FAULT];
            mirror_configured   <= status_data.status[STATUS_CONFIGURED];
            mirror_busy         <= status_data.status[STATUS_BUSY];
        end else begin
            if (!status_req_sync) begin
                status_ack <= 1'b0;
            end
            if (cfg_launch) begin
                mirror_valid <= 1'b0;
            end
        end
    end

    // read data
    logic [31:0] read_value;

    always_comb begin
        read_value = 32'd0;
        if (is_config) begin
            read_value[3:0] = {shadow_coil_config, shadow_accel};
        end
        if (is_weight01) begin
            read_value = shadow_weight[31:0];
        end
        if (is_weight23) begin
            read_value = shadow_weight[63:32];
        end
        if (is_commit) begin
            read_value[1:0] = {whiten_busy, cfg_busy};
        end
        if (is_status) begin
            read_value[STATUS_LENGTH_ERROR] = mirror_length_error;
            read_value[STATUS_CONFIGURED]   = mirror_configured;
            read_value[STATUS_BUSY]         = mirror_busy;
        end
        if (is_id) begin
            read_value = ID_VALUE;
        end
    end

    // slot forwarding, quiet for one cycle after reset
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            node_ready     <= 1'b0;
            ring_out_valid <= 1'b0;
            ring_out_write <= 1'b0;
            ring_out_ack   <= 1'b0;
        end else begin
            node_ready     <= 1'b1;
            ring_out_valid <= ring_in_valid && node_ready;
            ring_out_write <= ring_in_write;
            ring_out_ack   <= ring_in_ack || accept;
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_out_addr <= ring_in_addr;
        ring_out_data <= read_accept ? read_value : ring_in_data;
    end

endmodule
