#------------------------------------------------------------------------------
# carport_seq_eco.toml    Sign-off of the ECO under the updated kit
#------------------------------------------------------------------------------

include  = "signoff/carport_seq.limits.toml"
design   = "design.json"
patience = 4

# The frozen database that the ECO starts from: -D start=PATH for another copy
[vars]
start = "build/flow/6_final.odb"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/eco/eco_final.odb"
gds   = "build/eco/eco_final.gds"

# Only sizes, buffers and like swaps may differ from the frozen database.
[frozen]
start = "$start"
keep  = ["outline", "pins", "pin_order", "ports", "logic"]

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------

# Extraction rules of the updated kit, written by eco/kit_update.py
[[corner]]
name = "ss_100C_1v60"
rcx  = "build/eco/kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
rcx  = "build/eco/kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
rcx  = "build/eco/kit/rules.openrcx.sky130A.min.calibre"

#------------------------------------------------------------------------------
# Modes
#------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/carport_seq.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/carport_seq.sdc"]

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# The run-time LEF copy adds the antenna gate area that the kit's LEF lacks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name   = ["g_bank*/u_memory/u_sram/u_macro/addr0*", "g_bank*/u_memory/u_sram/u_macro/addr1*", "g_bank*/u_memory/u_sram/u_macro/wmask0*"]
reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, the edge of its own tables, which no kit cell meets at ss_100C_1v60; these pins are held to the SDC's 0.75 ns design limit"

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flops after the floorplan and stitches the 16 chains after global placement; functional mode holds scan_en and scan_mode at 0"

#------------------------------------------------------------------------------
# Crossings
#------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_core_n", "rst_data_n", "rst_reg_n"]
reason = "scan_mode = 1 bypasses the reset synchronizers, so each internal reset is its pin, held by the tester in shift"

[[crossing]]
scheme = "reset"
from   = ["rst_data_n", "rst_reg_n"]
reason = "each pin clears only its reset synchronizer (u_reset_control.u_data_pin, u_reset_control.u_reg_pin)"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_control.u_core_stop.first", "u_reset_control.u_core_stop.second"]
reason = "the pin clears the reset synchronizer of the rail and fault-pin registers, which drive only output ports and are released with the internal core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_core_n"]
reason = "sampled by two-flop synchronizers in each clock; the core reset asserts only after the other domains acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.core_hold", "u_reset_control.data_hold", "u_reset_control.reg_hold",
          "u_reset_control.u_core_hold_data.q", "u_reset_control.u_core_hold_reg.q",
          "u_reset_control.u_data_hold_core.q", "u_reset_control.u_reg_hold_core.q"]
reason = "reset holds and their acknowledges, levels held for many cycles of the receiving clock"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_print_rx.write_gray", "u_print_rx.read_gray", "u_print_rx.read_binary[3]",
            "u_print_rx.frame_release"]
gated_by = ["u_reset_control.core_enter_n", "u_reset_control.u_data_hold_core.q",
            "u_reset_control.data_enter_n", "u_reset_control.u_core_hold_data.q"]
reason   = "Gray-coded FIFO pointers and the frame release toggle; each half is cleared by its own domain's reset and the other domain's synchronized hold; synthesis merges the read pointer's top Gray bit with the equal binary bit, read_binary[3]"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_reg_port.request_toggle", "u_reg_port.complete_toggle"]
gated_by = ["u_reset_control.core_enter_n", "u_reset_control.u_reg_hold_core.q",
            "u_reset_control.reg_enter_n", "u_reset_control.reg_core_clear"]
reason   = "register bridge request and completion toggles; each half is cleared by its own domain's reset and the other domain's synchronized hold"

[[crossing]]
scheme = "qualified"
from   = ["u_print_rx.fifo*"]
to     = ["u_print_rx.word_data", "u_print_rx.word_last"]
reason = "FIFO entries, written at the clk_data edge that moves the write pointer; a word is read at least two clk_core edges after the first synchronizer stage samples the new pointer, and the path is bounded by 12.5 ns"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_write", "u_reg_port.hold_addr", "u_reg_port.hold_wdata"]
to     = ["u_reg_port.access_write", "u_reg_port.copy_addr", "u_reg_port.access_wdata"]
reason = "request fields held from launch to completion, copied when the synchronized request toggle changes; the netlist names the copies of write and wdata after the output ports they drive"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_hold"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data held from the completion toggle until the next request, loaded when the synchronized completion toggle changes"

#------------------------------------------------------------------------------
# Mutants
#------------------------------------------------------------------------------

# The mutant runs OR a select into each flop's reset. Verilator sees that
# derived reset fall only at the design's next evaluation, so u_core_stop's
# second stage cleared late and the bench's check of rail_sel 1 ns after
# rst_core_n failed with no mutant on (run frames, 382,562.5 ns).
[[mutants.keep]]
module = "seq_reset_control"
reason = "in the netlist form of the mutant runs the reset synchronizers clear only at the design's next evaluation in Verilator, not when rst_core_n falls, so the bench's rail and fault-pin check 1 ns after the fall fails with no mutant on; kept as RTL, they clear with the pin"
