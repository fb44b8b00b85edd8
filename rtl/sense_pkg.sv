package sense_pkg;

    typedef struct packed {
        logic        accel;
        logic [2:0]  coil_config;
        logic [63:0] weight;
        logic        frame_start;
    } sense_tag_t;

    typedef struct packed {
        logic        accel;
        logic [2:0]  coil_config;
        logic [63:0] weight;
        logic [7:0]  clear_mask;
        logic [2:0]  tag;
    } config_transfer_t;

    typedef struct packed {
        logic [2:0]  coil_config;
        logic [5:0]  entry;
        logic [31:0] data;
        logic [2:0]  tag;
    } whiten_transfer_t;

    typedef struct packed {
        logic [7:0]  status;
        logic [2:0]  tag;
    } status_transfer_t;

    localparam int STATUS_LENGTH_ERROR = 0;
    localparam int STATUS_PIVOT_FAULT  = 1;
    localparam int STATUS_CONFIGURED   = 4;
    localparam int STATUS_BUSY         = 5;

    // Transfer tags. Each configuration or whitening transfer carries a tag, and the
    // core returns the tag of the last one it took. The ring side ends a transfer only
    // when that tag equals the transfer's own, so an acknowledge that the core gives
    // again after a core reset, for a transfer that has already ended, never ends the
    // next one. The tags are one-hot and follow 001, 010, 100; 000 is the core's reset
    // value and is never sent. A tag that changes from one value to another, sampled
    // bit by bit, reads as the old value, the new one, 000 or a value with two bits
    // set, never as a third tag, so a match means that the core took the transfer.
    function automatic logic [2:0] next_tag(input logic [2:0] tag);
        case (tag)
            3'b001:  next_tag = 3'b010;
            3'b010:  next_tag = 3'b100;
            default: next_tag = 3'b001;
        endcase
    endfunction

endpackage
