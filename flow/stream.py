import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
sram_names = macros.split()
# hardened partitions: their GDS, with the abstract LEF beside it
block_gds = blocks.split() if "blocks" in globals() else []

# technology and cell views
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
# absolute paths, since the technology's LEF paths count from the DEF's folder
lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lef_files += [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in sram_names]
lef_files += [os.path.abspath(os.path.join(os.path.dirname(path), "abstract.lef")) for path in block_gds]
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform, "sg13g2.map")

# cell layouts from the kit
libraries = []
for path in [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
        os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in sram_names] + block_gds:
    library = pya.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
# every cell from its GDS, never from its LEF view
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# every placed cell must have come with its drawing
empty = sorted({layout.cell(inst.cell_index).name for inst in top.each_inst() if layout.cell(inst.cell_index).is_empty()})
if empty:
    raise RuntimeError("cells without a drawing: " + " ".join(empty[:20]))

# pins on the drawing layer too
# the top's wires and the decks join a pin only on the metal's drawing
# datatype, so each pin shape of the partition is copied there
copied = 0
for info in [layout.get_info(index) for index in layout.layer_indexes()]:
    if info.datatype != 2:
        continue
    pins = pya.Region(top.shapes(layout.layer(info.layer, 2)))
    target = layout.layer(info.layer, 0)
    missing = pins - pya.Region(top.shapes(target))
    top.shapes(target).insert(missing)
    copied += missing.count()
print("pin shapes copied to drawing layers: %d" % copied)

# no time stamps, so that the same layout streams to the same bytes
options = pya.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(gds, options)
print("wrote %s, top cell %s, %d cells" % (gds, top.name, layout.cells()))
