"""Distance of each layer of the kit's two-port SRAM layouts from their outline (record clean-12)."""
import klayout.db as db
for name in ["RM_IHPSG13_2P_256x32_c2_bm_bist","RM_IHPSG13_2P_256x16_c2_bm_bist"]:
    ly=db.Layout(); ly.read(f"/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/gds/{name}.gds")
    top=ly.top_cell()
    bb=top.dbbox()
    print(name, "bbox", bb)
    for li in ly.layer_indexes():
        info=ly.get_info(li)
        r=db.Region(top.begin_shapes_rec(li))
        if r.is_empty(): continue
        b=r.bbox().to_dtype(ly.dbu)
        print(f"  {info.layer}/{info.datatype}: bbox {b}  dbottom {b.bottom-bb.bottom:.3f} dtop {bb.top-b.top:.3f} dleft {b.left-bb.left:.3f} dright {bb.right-b.right:.3f}")
