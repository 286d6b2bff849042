# ============================================================================
# kohat_acq_common.toml : sign-off settings shared by both revisions
# ============================================================================

include  = "signoff/kohat_acq.limits.toml"
patience = 4

# ---------------------------------------------------------------- ports

[[timing.port]]
name    = "*"
driver  = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# ---------------------------------------------------------------- macros

# The kit's LEFs give the input pins no gate area, so the flow reads copies
# with ANTENNAGATEAREA on every input, made by flow/backend.mk.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8_antenna.lef"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "rst_n is an outside pin, synchronized in assertion and release by reset_sync"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode rst_n drives the reset tree directly and is held high by the tester while shifting"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after synthesis; the RTL ties scan_out low"

# ---------------------------------------------------------------- scan ports in the functional mode

# In the functional mode scan_en is 0, so no scan input is selected, and
# each scan output follows its chain's last flop. flow/constraints/
# func_scan.sdc times them like the packet links.
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- scan shift budgets

# Scan shift runs at 50 ns; every data port gets a fifth of the period each
# way, the tester's own budget.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------- SRAM pins
# The macros' typical view limits the slew at these pins to 0.04 ns, which no
# cell of the kit meets; they are held to the SDC's max transition instead.
[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns slew limit on address and mask pins is below any sky130hd driver"
