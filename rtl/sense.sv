module sense
    import sense_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        scan_clk,

    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tuser,
    output logic        s_axis_tready,

    output logic [31:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    output logic        m_axis_tuser,
    input  logic        m_axis_tready,

    input  logic        ring_in_valid,
    input  logic        ring_in_write,
    input  logic        ring_in_ack,
    input  logic [15:0] ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_write,
    output logic        ring_out_ack,
    output logic [15:0] ring_out_addr,
    output logic [31:0] ring_out_data
);

    // clocks and resets
    logic core_clk;
    logic ring_tree_clk;
    logic core_rst_n;
    logic ring_domain_rst_n;

    sense_clock_mux u_core_clock_mux (
        .functional_clk (clk),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (core_clk)
    );

    sense_clock_mux u_ring_clock_mux (
        .functional_clk (ring_clk),
        .test_clk       (scan_clk),
        .select_test    (test_mode),
        .clk_out        (ring_tree_clk)
    );

    sense_reset_sync #(.SYNC_ASSERT(1'b1)) u_core_reset_sync (
        .clk       (core_clk),
        .rst_n_pin (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    sense_reset_sync #(.SYNC_ASSERT(1'b0)) u_ring_reset_sync (
        .clk       (ring_tree_clk),
        .rst_n_pin (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_domain_rst_n)
    );

    // scan ports are stitched by the flow
    assign scan_out = 8'd0;

    // ring node
    logic              cfg_req;
    config_transfer_t  cfg_data;
    logic              cfg_ack;
    logic [2:0]        cfg_taken_tag;
    logic              ring_whiten_req;
    whiten_transfer_t  ring_whiten_data;
    logic              ring_whiten_ack;
    logic [2:0]        whiten_taken_tag;
    logic              status_req;
    status_transfer_t  status_data;
    logic              status_ack;
    logic              fetch_request;

    sense_ring u_ring (
        .ring_clk       (ring_tree_clk),
        .ring_rst_n     (ring_domain_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_write  (ring_in_write),
        .ring_in_ack    (ring_in_ack),
        .ring_in_addr   (ring_in_addr),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_write (ring_out_write),
        .ring_out_ack   (ring_out_ack),
        .ring_out_addr  (ring_out_addr),
        .ring_out_data  (ring_out_data),
        .cfg_req        (cfg_req),
        .cfg_data       (cfg_data),
        .cfg_ack        (cfg_ack),
        .cfg_taken_tag  (cfg_taken_tag),
        .whiten_req     (ring_whiten_req),
        .whiten_data    (ring_whiten_data),
        .whiten_ack     (ring_whiten_ack),
        .whiten_taken_tag(whiten_taken_tag),
        .status_req     (status_req),
        .status_data    (status_data),
        .status_ack     (status_ack),
        .fetch_request  (fetch_request)
    );

    // core registers
    logic        cfg_valid;
    logic        cfg_accel;
    logic [2:0]  cfg_coil_config;
    logic [63:0] cfg_weight;
    logic [7:0]  configs_in_use;
    logic        length_error;
    logic        loader_busy;
    logic        output_busy;
    logic        pivot_fault;
    logic        whiten_valid;
    logic        whiten_ready;
    logic [2:0]  whiten_config;
    logic [5:0]  whiten_entry;
    logic [31:0] whiten_data;

    sense_regs u_regs (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .cfg_req         (cfg_req),
        .cfg_data        (cfg_data),
        .cfg_ack         (cfg_ack),
        .cfg_tag         (cfg_taken_tag),
        .whiten_req      (ring_whiten_req),
        .whiten_data_in  (ring_whiten_data),
        .whiten_ack      (ring_whiten_ack),
        .whiten_tag      (whiten_taken_tag),
        .status_req      (status_req),
        .status_data     (status_data),
        .status_ack      (status_ack),
        .fetch_request   (fetch_request),
        .cfg_valid       (cfg_valid),
        .cfg_accel       (cfg_accel),
        .cfg_coil_config (cfg_coil_config),
        .cfg_weight      (cfg_weight),
        .configs_in_use  (configs_in_use),
        .length_error    (length_error),
        .loader_busy     (loader_busy),
        .output_busy     (output_busy),
        .pivot_fault     (pivot_fault),
        .whiten_valid    (whiten_valid),
        .whiten_ready    (whiten_ready),
        .whiten_config   (whiten_config),
        .whiten_entry    (whiten_entry),
        .whiten_data     (whiten_data)
    );

    // loader
    logic        load_valid;
    logic        load_ready;
    logic        load_aliased;
    logic        load_half;
    logic [7:0]  load_row;
    logic [1:0]  load_pair;
    logic [63:0] load_data;
    logic        group_valid;
    logic        group_ready;
    logic        group_half;
    logic [5:0]  group_index;
    logic        group_last;
    sense_tag_t  group_tag;
    logic        release_valid;
    logic        release_half;

    sense_loader u_loader (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .s_axis_tdata    (s_axis_tdata),
        .s_axis_tvalid   (s_axis_tvalid),
        .s_axis_tlast    (s_axis_tlast),
        .s_axis_tuser    (s_axis_tuser),
        .s_axis_tready   (s_axis_tready),
        .cfg_valid       (cfg_valid),
        .cfg_accel       (cfg_accel),
        .cfg_coil_config (cfg_coil_config),
        .cfg_weight      (cfg_weight),
        .load_valid      (load_valid),
        .load_ready      (load_ready),
        .load_aliased    (load_aliased),
        .load_half       (load_half),
        .load_row        (load_row),
        .load_pair       (load_pair),
        .load_data       (load_data),
        .group_valid     (group_valid),
        .group_ready     (group_ready),
        .group_half      (group_half),
        .group_index     (group_index),
        .group_last      (group_last),
        .group_tag       (group_tag),
        .release_valid   (release_valid),
        .release_half    (release_half),
        .configs_in_use  (configs_in_use),
        .length_error    (length_error),
        .busy            (loader_busy)
    );

    // input memories
    logic [7:0]        sens_enable;
    logic [7:0]        sens_write;
    logic [7:0][8:0]   sens_addr;
    logic [7:0][31:0]  sens_wdata;
    logic [7:0][31:0]  sens_rdata;
    logic [3:0]        alias_enable;
    logic [3:0]        alias_write;
    logic [3:0][7:0]   alias_addr;
    logic [3:0][63:0]  alias_wdata;
    logic [3:0][63:0]  alias_rdata;
    logic              whiten_mem_enable;
    logic              whiten_mem_write;
    logic [7:0]        whiten_mem_addr;
    logic [63:0]       whiten_mem_wdata;
    logic [63:0]       whiten_mem_wmask;
    logic [63:0]       whiten_mem_rdata;

    sense_sram_512x32 u_sens_bank_0 (.clk(core_clk), .enable(sens_enable[0]), .write(sens_write[0]), .addr(sens_addr[0]), .wdata(sens_wdata[0]), .wmask('1), .rdata(sens_rdata[0]));
    sense_sram_512x32 u_sens_bank_1 (.clk(core_clk), .enable(sens_enable[1]), .write(sens_write[1]), .addr(sens_addr[1]), .wdata(sens_wdata[1]), .wmask('1), .rdata(sens_rdata[1]));
    sense_sram_512x32 u_sens_bank_2 (.clk(core_clk), .enable(sens_enable[2]), .write(sens_write[2]), .addr(sens_addr[2]), .wdata(sens_wdata[2]), .wmask('1), .rdata(sens_rdata[2]));
    sense_sram_512x32 u_sens_bank_3 (.clk(core_clk), .enable(sens_enable[3]), .write(sens_write[3]), .addr(sens_addr[3]), .wdata(sens_wdata[3]), .wmask('1), .rdata(sens_rdata[3]));
    sense_sram_512x32 u_sens_bank_4 (.clk(core_clk), .enable(sens_enable[4]), .write(sens_write[4]), .addr(sens_addr[4]), .wdata(sens_wdata[4]), .wmask('1), .rdata(sens_rdata[4]));
    sense_sram_512x32 u_sens_bank_5 (.clk(core_clk), .enable(sens_enable[5]), .write(sens_write[5]), .addr(sens_addr[5]), .wdata(sens_wdata[5]), .wmask('1), .rdata(sens_rdata[5]));
    sense_sram_512x32 u_sens_bank_6 (.clk(core_clk), .enable(sens_enable[6]), .write(sens_write[6]), .addr(sens_addr[6]), .wdata(sens_wdata[6]), .wmask('1), .rdata(sens_rdata[6]));
    sense_sram_512x32 u_sens_bank_7 (.clk(core_clk), .enable(sens_enable[7]), .write(sens_write[7]), .addr(sens_addr[7]), .wdata(sens_wdata[7]), .wmask('1), .rdata(sens_rdata[7]));

    sense_sram_256x64 u_alias_bank_0 (.clk(core_clk), .enable(alias_enable[0]), .write(alias_write[0]), .addr(alias_addr[0]), .wdata(alias_wdata[0]), .wmask('1), .rdata(alias_rdata[0]));
    sense_sram_256x64 u_alias_bank_1 (.clk(core_clk), .enable(alias_enable[1]), .write(alias_write[1]), .addr(alias_addr[1]), .wdata(alias_wdata[1]), .wmask('1), .rdata(alias_rdata[1]));
    sense_sram_256x64 u_alias_bank_2 (.clk(core_clk), .enable(alias_enable[2]), .write(alias_write[2]), .addr(alias_addr[2]), .wdata(alias_wdata[2]), .wmask('1), .rdata(alias_rdata[2]));
    sense_sram_256x64 u_alias_bank_3 (.clk(core_clk), .enable(alias_enable[3]), .write(alias_write[3]), .addr(alias_addr[3]), .wdata(alias_wdata[3]), .wmask('1), .rdata(alias_rdata[3]));

    sense_sram_256x64 u_whiten_mem (
        .clk    (core_clk),
        .enable (whiten_mem_enable),
        .write  (whiten_mem_write),
        .addr   (whiten_mem_addr),
        .wdata  (whiten_mem_wdata),
        .wmask  (whiten_mem_wmask),
        .rdata  (whiten_mem_rdata)
    );

    // gather and lanes
    logic              gram_valid;
    logic              gram_ready;
    logic [9:0][47:0]  gram;
    logic [3:0][47:0]  rhs;
    logic [5:0]        gram_group_index;
    logic              gram_group_last;
    logic              gram_accel;
    logic              gram_frame_start;

    sense_gather #(.LANES(LANES)) u_gather (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .load_valid        (load_valid),
        .load_ready        (load_ready),
        .load_aliased      (load_aliased),
        .load_half         (load_half),
        .load_row          (load_row),
        .load_pair         (load_pair),
        .load_data         (load_data),
        .group_valid       (group_valid),
        .group_ready       (group_ready),
        .group_half        (group_half),
        .group_index       (group_index),
        .group_last        (group_last),
        .group_tag         (group_tag),
        .release_valid     (release_valid),
        .release_half      (release_half),
        .whiten_valid      (whiten_valid),
        .whiten_ready      (whiten_ready),
        .whiten_config     (whiten_config),
        .whiten_entry      (whiten_entry),
        .whiten_data       (whiten_data),
        .sens_enable       (sens_enable),
        .sens_write        (sens_write),
        .sens_addr         (sens_addr),
        .sens_wdata        (sens_wdata),
        .sens_rdata        (sens_rdata),
        .alias_enable      (alias_enable),
        .alias_write       (alias_write),
        .alias_addr        (alias_addr),
        .alias_wdata       (alias_wdata),
        .alias_rdata       (alias_rdata),
        .whiten_mem_enable (whiten_mem_enable),
        .whiten_mem_write  (whiten_mem_write),
        .whiten_mem_addr   (whiten_mem_addr),
        .whiten_mem_wdata  (whiten_mem_wdata),
        .whiten_mem_wmask  (whiten_mem_wmask),
        .whiten_mem_rdata  (whiten_mem_rdata),
        .gram_valid        (gram_valid),
        .gram_ready        (gram_ready),
        .gram              (gram),
        .rhs               (rhs),
        .gram_group_index  (gram_group_index),
        .gram_group_last   (gram_group_last),
        .gram_accel        (gram_accel),
        .gram_frame_start  (gram_frame_start)
    );

    // solver
    logic              pixel_valid;
    logic              pixel_ready;
    logic [3:0][79:0]  pixel;
    logic [5:0]        pixel_group_index;
    logic              pixel_group_last;
    logic              pixel_accel;
    logic              pixel_frame_start;

    sense_solver u_solver (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .gram_valid        (gram_valid),
        .gram_ready        (gram_ready),
        .gram              (gram),
        .rhs               (rhs),
        .gram_group_index  (gram_group_index),
        .gram_group_last   (gram_group_last),
        .gram_accel        (gram_accel),
        .gram_frame_start  (gram_frame_start),
        .pixel_valid       (pixel_valid),
        .pixel_ready       (pixel_ready),
        .pixel             (pixel),
        .pixel_group_index (pixel_group_index),
        .pixel_group_last  (pixel_group_last),
        .pixel_accel       (pixel_accel),
        .pixel_frame_start (pixel_frame_start),
        .pivot_fault       (pivot_fault)
    );

    // output
    logic        reorder_enable;
    logic        reorder_write;
    logic [8:0]  reorder_addr;
    logic [31:0] reorder_wdata;
    logic [31:0] reorder_rdata;

    sense_sram_512x32 u_reorder_mem (
        .clk    (core_clk),
        .enable (reorder_enable),
        .write  (reorder_write),
        .addr   (reorder_addr),
        .wdata  (reorder_wdata),
        .wmask  ('1),
        .rdata  (reorder_rdata)
    );

    sense_output u_output (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .pixel_valid       (pixel_valid),
        .pixel_ready       (pixel_ready),
        .pixel             (pixel),
        .pixel_group_index (pixel_group_index),
        .pixel_group_last  (pixel_group_last),
        .pixel_accel       (pixel_accel),
        .pixel_frame_start (pixel_frame_start),
        .reorder_enable    (reorder_enable),
        .reorder_write     (reorder_write),
        .reorder_addr      (reorder_addr),
        .reorder_wdata     (reorder_wdata),
        .reorder_rdata     (reorder_rdata),
        .m_axis_tdata      (m_axis_tdata),
        .m_axis_tvalid     (m_axis_tvalid),
        .m_axis_tlast      (m_axis_tlast),
        .m_axis_tuser      (m_axis_tuser),
        .m_axis_tready     (m_axis_tready),
        .busy              (output_busy)
    );

endmodule
