# Cell and SRAM models for our Icarus runs on heq netlists, sourced by the check scripts

models=$FLOW_HOME/platforms/asap7/verilog
cell_models=(
    "$models"/stdcell/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v
    "$models"/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
    checks/sim_cells.v
)

# The kit's SRAM models declare an edge path without a data source, which Icarus rejects.
# Their specify blocks hold only zero delays and checks, so the copies leave them out. With a
# second argument the copies start with every word zero, for a run in which power-up content,
# which is data, must not be taken for a reset fault.
sram_models() {
    local work=$1
    local zero=${2:-}
    local start=''
    if [[ -n $zero ]]; then
        start='/^ *reg *\[BITS-1:0\] *mem *\[0:WORD_DEPTH-1\];/a\
   integer word; initial for (word = 0; word < WORD_DEPTH; word = word + 1) mem[word] = 0;'
    fi
    for ram in fakeram_256x128 fakeram_256x64; do
        sed -e '/^ *specify/,/^ *endspecify/d' -e "$start" "$models/$ram.v" > "$work/$ram.v"
        echo "$work/$ram.v"
    done
}

# Every flop goes to its delayed wrapper and every other cell to the RVT model of the
# same function, since the platform has Verilog for RVT only.
simulation_netlist() {
    echo '`timescale 1ns/1ps'
    sed -E -e 's/^( *)(SDFHx[0-9]|DFFHQNx[0-9])_ASAP7_75t_(L|R|SL) /\1\2_delayed /' \
        -e 's/^( *[A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1_ASAP7_75t_R /' "$1"
}

# Icarus, with the platform models' notes on unsupported timing paths left out
compile() {
    local output=$1
    shift
    rm -f "$output"
    iverilog -g2012 -o "$output" "$@" 2>&1 | grep -v 'sorry: ifnone with an edge-sensitive path' || true
    [[ -f $output ]]
}
