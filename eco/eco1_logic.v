// Release 1.1 patch logic, added to release 1.0's netlist at 16 dies. Each output takes the place
// of one input of an existing cone: urgent_start_ok[d] of start_ok in the urgent read flag of die
// d, map_request of reg_req in the die map registers, and error_out of reg_error at the bridge's
// held answer. The terms are those of the patched nce_die_ctx and nce_regs. start_ok comes in once
// a die, from the buffered copy that the die's flag reads, so that the buffer tree keeps its loads.
module nce_eco1_logic (
    input  wire [15:0] start_ok,
    input  wire [63:0] die_state,
    input  wire [47:0] die_kind,
    input  wire        cfg_enable,
    input  wire [63:0] cfg_die_ce,
    input  wire [15:0] cfg_die_lun,
    input  wire [15:0] cfg_die_mapped,
    input  wire        reg_req,
    input  wire        reg_write,
    input  wire [11:2] reg_addr,
    input  wire [8:0]  reg_wdata,
    input  wire        error_in,
    output reg  [15:0] urgent_start_ok,
    output wire        map_request,
    output wire        error_out
);

    localparam S_IDLE    = 4'd1;
    localparam S_HALTED  = 4'd11;
    localparam K_SUSPEND = 3'd3;

    // change A: the urgent read of a die whose suspend has gone out
    integer die;

    always @(*) begin
        for (die = 0; die < 16; die = die + 1) begin
            urgent_start_ok[die] = start_ok[die] | (die_state[4*die +: 4] == S_HALTED)
                                 | ((die_state[4*die +: 4] == S_IDLE) & (die_kind[3*die +: 3] == K_SUSPEND));
        end
    end

    // change B: refused die map writes
    wire [3:0] die_select = reg_addr[5:2];
    wire       die_listed = (reg_addr[11:8] == 4'h1) & (reg_addr[7:6] == 2'd0);
    wire       map_usable = reg_wdata[8] & ~reg_wdata[3];

    reg     [15:0] map_clash;
    integer        other;

    always @(*) begin
        for (other = 0; other < 16; other = other + 1) begin
            map_clash[other] = cfg_die_mapped[other] & (cfg_die_ce[4*other +: 4] == reg_wdata[3:0])
                             & (cfg_die_lun[other] == reg_wdata[4]) & (die_select != other[3:0]);
        end
    end

    wire map_refused = cfg_enable | (map_usable & (|map_clash));

    assign map_request = reg_req & ~map_refused;
    assign error_out   = error_in | (reg_write & die_listed & map_refused);

endmodule
