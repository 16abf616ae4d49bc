# ----------------------------------------------------------------------------
# karst_scr_write_path.toml : mutants drawn over the changed write path
# ----------------------------------------------------------------------------

# The release 1.1 write path changed the intake, the ordering tracker and the
# metadata cache. This configuration keeps every other module as written
# (those inside a kept module need no entry), so that the mutants check
# draws its 30 and 20 mutants from those three units alone. It is run with
# --only mutants beside the main configuration.

include = ["signoff/karst_scr.toml"]

[[mutants.keep]]
module = "scr_reset_sync"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_clock_gate"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_sram_256x128"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_sram_256x64"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_meta_bits"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_meta_miss"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_meta_queue"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_order_tracker"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_engine"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_resp"
reason = "unchanged in release 1.1; the draw covers the changed write path"

[[mutants.keep]]
module = "scr_mem_port"
reason = "unchanged in release 1.1; the draw covers the changed write path"
