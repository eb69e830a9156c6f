include = "signoff/shiso_ec_eco.toml"

# Mutants on the logic that release 1.1 adds. Every module of release 1.0 but the synchronizer is kept as
# written, so that the draw falls in the gap cause module, its synchronizers and the top's new wiring.

[[mutants.keep]]
module = "reset_sync"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "clock_gate"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "clock_mux"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "sram_1p"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "sample_fifo"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "afe_bridge"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "fir_lane"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "tail_fir"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "synthesizer"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "engine_multiplier"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "update_engine"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "apb_core_port"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "apb_bank"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"

[[mutants.keep]]
module = "run_control"
reason = "release 1.0's logic, unchanged but for exported signals; release 1.0's sign-off drew its mutants"
