# Release 1.5's GDS, with its fill made again around the fix, under the kit's density rules
include = ["signoff/kestrel_dbf.limits.toml"]
name = "kestrel_dbf_eco5_density"
design = "build/kestrel_dbf_eco5/src/design.json"

[files]
odb = "build/kestrel_dbf_eco5/final/final.odb"
gds = "build/kestrel_dbf_eco5/final/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[decks]
density = true
