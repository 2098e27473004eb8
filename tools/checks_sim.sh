# Simulator commands of the project's own checks, sourced by the scripts in checks/
# The simulator runs four-state, with the kit's cell models and their timing blocks left out.

# simulate_four_state FILELIST TOP WORKDIR [MORE OPTIONS...]
simulate_four_state() {
    local list=$1 top=$2 work=$3
    shift 3
    poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --threads "${SIM_THREADS:-2}" \
        --cache "$work/cache" -f "$list" --top "$top" "$@"
}
