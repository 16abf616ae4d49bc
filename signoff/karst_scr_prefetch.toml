# ----------------------------------------------------------------------------
# karst_scr_prefetch.toml : mutants drawn over the prefetch control
# ----------------------------------------------------------------------------

# Release 1.2 changed only the metadata cache, which holds the PREFETCH bits
# and the prefetch and hint sequences. Every other module is kept as written
# (those inside a kept module need no entry), so that the mutants check draws
# its 30 and 20 mutants from scr_meta_cache and the few lines of the top
# level, which cannot be kept. It is run with --only mutants beside the main
# configuration.

include = ["signoff/karst_scr.toml"]

[[mutants.keep]]
module = "scr_reset_sync"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_sram_256x128"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_sram_256x64"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_intake"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_meta_bits"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_meta_miss"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_meta_queue"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_order"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_engine"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_resp"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"

[[mutants.keep]]
module = "scr_mem_port"
reason = "unchanged in release 1.2; the draw covers the changed prefetch control"
