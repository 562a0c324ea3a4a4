# Release 1.2's GDS with the kit's density rules, which its own configuration leaves out
include = ["signoff/kestrel_dbf.limits.toml"]
name = "kestrel_dbf_eco2_density"
design = "build/kestrel_dbf_eco1/src/design.json"

[files]
odb = "build/kestrel_dbf_eco2/final/final.odb"
gds = "build/kestrel_dbf_eco2/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[decks]
density = true
