# SHIFT-MODE PORT BUDGETS
# The tester drives and samples every data port against scan_clk in shift mode,
# with 30% of the 10 ns shift period on each side.
[[timing.port]]
name = ["ing_*", "rpt_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# FUNCTIONAL-MODE SCAN PORTS
# The chains shift only in shift mode, so in functional mode the scan ports are
# static and keep half the core period outside, in every grade.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# FIFO MACRO CLOCKS
# The design's bench may not bind into the design, so the check of the FIFO
# macro's gated clocks is a second build of that bench with the check bound
# into the macro model. The three reset cases each kill the read and the write
# enable held at 1, in a fraction of the other cases' time.
[[extra_bench]]
top = "prs_engine_tb"
files = ["tb/macros/fakeram_256x128.sv", "tb/macros/fakeram_256x64.sv", "tb/macros/fakeregfile_64x64.sv", "tb/prs_engine_tb.sv", "tests/fifo_macro_clocks.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=short_reset", "+test=core_reset", "+test=fe_reset"]

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the fe_clk tree to the core_clk tree"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains are stitched after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "the core reset port is taken into a two-stage synchronizer in each domain, and clears both stages of the report link's reset synchronizer, which release on core_clk"

[[crossing]]
scheme = "reset"
from = ["fe_rst_n"]
modes = ["func"]
reason = "the front-end reset port is taken into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.core_pending", "u_clocks.port_closed", "u_clocks.read_reset"]
modes = ["func"]
reason = "levels of the reset entry sequence, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray_q"]
gated_by = ["u_clocks.core_rst", "u_clocks.fe_rst_core"]
modes = ["func"]
reason = "Gray-coded write pointer into the read side, cleared by the read side's reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray_q"]
gated_by = ["u_clocks.fe_rst"]
modes = ["func"]
reason = "Gray-coded read pointer into the write side, cleared by the write side's reset"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.last_column_q"]
modes = ["func"]
reason = "the ing_last column is written at the write pointer and read only behind the synchronized write pointer, as the macro's words are"
