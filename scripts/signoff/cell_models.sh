#!/usr/bin/env bash
# Usage: cell_models.sh PLATFORM_DIR OUTPUT.v
set -euo pipefail
platform=$1
output=$2
stdcell=$platform/verilog/stdcell
mkdir -p "$(dirname "$output")"

# COMBINATIONAL CELLS
# The kit ships RVT models only. The LVT and SLVT cells have the same function, so the
# models are copied under each threshold's suffix.
: > "$output.tmp"
for variant in R L SL; do
    for group in AO OA INVBUF SIMPLE; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$variant/g" "$stdcell"/asap7sc7p5t_${group}_RVT_*.v
    done
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$variant/g" "$stdcell/empty.v"
done >> "$output.tmp"

# SEQUENTIAL CELLS
# The kit's models use UDP tables, which Verilator does not read, and timing-check delayed
# nets, which stay undriven in Icarus. These models have the same function. The clock gate
# is a latch, so that gated flops sample at the same edge as the others in both simulators.
for variant in R L SL; do
    for size in 1 2 3 4; do
        cat <<END
module SDFHx${size}_ASAP7_75t_$variant (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
END
    done
    for size in 1 2 3; do
        cat <<END
module DFFHQNx${size}_ASAP7_75t_$variant (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule
END
    done
    cat <<END
module DFFHQx4_ASAP7_75t_$variant (output reg Q, input D, input CLK);
  always @(posedge CLK) Q <= D;
endmodule
END
    for size in 1 2 2p67DC 3 4 4DC 5 5p33DC 6p67DC 8DC; do
        cat <<END
module ICGx${size}_ASAP7_75t_$variant (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE) if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
END
    done
done >> "$output.tmp"
mv "$output.tmp" "$output"
