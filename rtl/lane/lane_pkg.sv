package lane_pkg;

    typedef enum logic [2:0] {
        OP_NOTE, OP_DATA, OP_PAD, OP_DICT, OP_DICT_SET, OP_FLUSH, OP_FINISH
    } op_t;

    // one issued beat, as it travels down the extraction pipeline
    typedef struct packed {
        op_t         op;
        logic [3:0]  slots;
        logic        lookup;
        logic        page_start;
        logic        complete;
        logic        last;
        logic [2:0]  count;
        logic [3:0]  status;
        logic [11:0] base;
        logic [5:0]  width;
        logic        msb;
    } beat_t;

    typedef struct packed {
        logic [15:0] row_group;
        logic [31:0] first_row;
        logic [31:0] value_count;
        logic [15:0] page_index;
        logic [5:0]  width;
        logic        last_page;
        logic        dict_sram;
        logic        msb;
        logic [3:0]  encoding;
        logic [3:0]  kind;
    } page_info_t;

    // piece of a run laid out on row beats, ending at slot finish after chunks more beats
    typedef struct packed {
        logic        valid;
        logic        marker;
        logic [3:0]  status;
        logic        flag;
        logic        tail;
        logic        final_run;
        logic        begun;
        logic [1:0]  start;
        logic [2:0]  finish;
        logic        zero;
        logic        one;
        logic [2:0]  stop;
        logic        joins;
        logic [2:0]  chunks;
    } run_t;

endpackage
