Top mutants: the design as Yosys reads it
=========================================

The first mutant run of the top (``signoff run signoff/pam4_mlsd.toml
--only lock,design,bench,coverage,mutants``) stopped before drawing any
mutant::

    ERROR mutants      0 of 1 items passed
        error run: with no mutant on, run test=workload of pam4_mlsd_tb does not pass on the
        RTL as Yosys reads it: BENCH FAIL workload at 404000 ps (dsp cycle 404): segment 0
        output beat 0 (input beat 0): data 8d0082060a01006d, expected c5004f37b6091197

The same eleven runs passed on the RTL. All of them failed at the first
output beat with the Yosys read, which pointed at the configuration rather
than the data path. Replacing one module at a time by Yosys's read of it,
in two-state simulation with a random start, isolated
``mlsd_cfg_regs``: the level register was written through a variable
part-select on the left of an assignment,
``staging_next[7 * write_address[3:0] +: 7] = write_data[6:0]``. Yosys
turns it into a mask and a part-select of the data with a negative start,
which is correct Verilog, but Verilator evaluates such a part-select
wrongly (a 7-bit value at start -7 came out shifted), so levels 1 to 15
received garbage and only level 0 was right.

The write now goes through a loop of constant selects, the same function:
Yosys proved the old and new module equal on all 401 points. Runs after
the fix:

==========================================  ==============  =============================
Check                                       Before          After
==========================================  ==============  =============================
bench (RTL, eleven runs)                    pass            pass
runs on the Yosys read, no mutant           11 of 11 fail   11 of 11 pass
mutants, all                                not run         25 of 30 caught (85% needed)
mutants, control                            not run         15 of 20 caught (70% needed)
coverage                                    pass            lines 100%, branches 99.6%
==========================================  ==============  =============================

The survivors of the draw over all modules are a prefix-sum bit of the
threshold (``mlsd_threshold.sv:24``), two modulo compares in tile
add-compare-select units (``mlsd_tile_acs.sv:11``), the reset term of a
sideband delay stage's clock-gate enable (``mlsd_feeder_delay.sv:33``)
and a tile bank gate's enable (``mlsd_tile_levels.sv:48``). The first
three can be caught by tests that exercise wrapping metrics and saturated
histogram sums at the top; the last two change only when registers load
data that nothing reads.
