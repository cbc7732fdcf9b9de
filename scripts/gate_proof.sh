#!/bin/bash
set -u
golden=$1 candidate=$2 out=$3 threads=$4
shift 4

# WRAPPERS
# All three unless named
wrappers=${*:-ftl_sram_2048x39 ftl_sram_256x128 ftl_sram_256x32}
rm -rf "$out" && mkdir -p "$out" || exit 1
status=0

for wrapper in $wrappers; do
    model=$(sed -nE 's/^ *(fake[a-z0-9_]+) +u_macro.*/\1/p' "$golden/rtl/$wrapper.sv")
    if [ -z "$model" ] || [ ! -f "$golden/tb/models/$model.v" ]; then
        echo "FAIL $wrapper: no macro model for $golden/rtl/$wrapper.sv"; status=1; continue
    fi
    dir=$out/$wrapper
    mkdir -p "$dir"
    high=$(sed -nE 's/^ *input +logic \[([0-9]+):0\] *addr,.*/\1/p' "$golden/rtl/$wrapper.sv")
    msb=$(sed -nE 's/^ *output +logic \[([0-9]+):0\] *rdata.*/\1/p' "$golden/rtl/$wrapper.sv")
    if [ -z "$high" ] || [ -z "$msb" ]; then
        echo "FAIL $wrapper: no addr or rdata width in $golden/rtl/$wrapper.sv"; status=1; continue
    fi

    cat > "$dir/miter.sv" <<END
module miter (
  input  logic            clk,
  input  logic            ce,
  input  logic            we,
  input  logic [$high:0]  addr,
  input  logic [$msb:0]   wdata,
  output logic [$msb:0]   differ
);
  logic [$msb:0] golden_rdata, candidate_rdata;
  golden    u_golden    (.clk, .ce, .we, .addr, .wdata, .rdata(golden_rdata));
  candidate u_candidate (.clk, .ce, .we, .addr, .wdata, .rdata(candidate_rdata));
  assign differ = golden_rdata ^ candidate_rdata;
endmodule
END

    # The descriptor macro's model flips a stored bit on a plusarg, for soft errors. The proof takes it
    # with the hook's default settings as constants, as in every run without those plusargs.
    sed -E -e '/^  initial begin/,/^  end$/d' -e 's/^  integer upset_word;/  localparam integer upset_word = -1;/' \
        -e 's/^  integer upset_bit;/  localparam integer upset_bit = 0;/' \
        -e 's/^  integer upset_write;/  localparam integer upset_write = 1;/' "$golden/tb/models/$model.v" > "$dir/$model.v"
    if grep -qF '$value$plusargs' "$dir/$model.v"; then
        echo "FAIL $wrapper: the model $model still reads plusargs after the edit"; status=1; continue
    fi

    # Memories become registers and every flop and latch moves to one global step, so that clk is an
    # input like any other and takes any waveform. Both sides start from zero.
    cat > "$dir/miter.ys" <<END
read_verilog -sv $dir/$model.v $golden/tb/models/ICGx1_ASAP7_75t_L.v $golden/rtl/ftl_clock_gate.sv
read_verilog -sv $golden/rtl/$wrapper.sv
rename $wrapper golden
read_verilog -sv $candidate/rtl/$wrapper.sv
rename $wrapper candidate
read_verilog -sv $dir/miter.sv
hierarchy -check -top miter
proc
flatten
memory -nomap
memory_map
opt_clean
clk2fflogic
setundef -undriven -zero
setundef -init -zero
opt -fast
techmap
opt -fast
aigmap
stat
write_aiger -zinit $dir/miter.aig
END
    if ! timeout 900 yosys -q -l "$dir/yosys.log" "$dir/miter.ys" > /dev/null 2>&1; then
        echo "FAIL $wrapper: Yosys did not write the miter (see $dir/yosys.log)"; status=1; continue
    fi

    # PROOF
    # One cone a data bit. Signal correspondence must leave no register, and SAT must then find no
    # input that raises the output.
    seq 0 "$msb" | xargs -P "$threads" -I BIT sh -c \
        "timeout 900 yosys-abc -c 'read_aiger $dir/miter.aig; &get; &cone -O BIT; &put; print_stats; scorr; print_stats; iprove' \
         > $dir/bit_BIT.log 2>&1"
    failed=0
    for bit in $(seq 0 "$msb"); do
        log=$dir/bit_$bit.log
        if ! grep -q "lat = *0 " "$log" || ! grep -q "^UNSATISFIABLE" "$log"; then
            [ $failed -lt 5 ] && echo "FAIL $wrapper rdata[$bit]: not proved (see $log)"
            failed=$((failed + 1))
        fi
    done
    if [ $failed -gt 0 ]; then
        echo "FAIL $wrapper: $failed of $((msb + 1)) data bits not proved"; status=1
    else
        echo "PASS $wrapper: all $((msb + 1)) data bits proved equal to the free-clock wrapper's"
    fi
done
exit $status
