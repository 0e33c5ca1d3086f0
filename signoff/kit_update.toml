# The updated kit, shared by the ECO and the 1.2 GHz grade
# Liberty without the banned cells, and extraction with the new wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
    "build/kit_update/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz", "build/kit_update/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz",
]

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
    "build/kit_update/lib/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz", "build/kit_update/lib/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib", "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz",
]

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"
lib = [
    "build/kit_update/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz", "build/kit_update/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib", "build/kit_update/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz",
    "build/kit_update/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz", "build/kit_update/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib",
    "build/kit_update/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz",
]
