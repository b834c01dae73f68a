import importlib.util
import os
import pathlib
import re
import sys

import klayout.db

flow_home = pathlib.Path(os.environ["FLOW_HOME"])
out = pathlib.Path(os.environ["FLOW_OUT"]).resolve()
platform = flow_home / "platforms" / "asap7"

# The merge script and the layer map are the flow's, read where they are installed.
spec = importlib.util.spec_from_file_location("def2stream", flow_home / "util" / "def2stream.py")
def2stream = importlib.util.module_from_spec(spec)
spec.loader.exec_module(def2stream)

# A run-time copy of the KLayout technology with absolute LEF paths, because relative
# ones count from the DEF's folder and a miss only drops the vias with a warning.
lefs = [pathlib.Path(line).resolve() for line in (out / "6_final.lefs").read_text().split()]
for lef in lefs:
    if not lef.is_file():
        sys.exit(f"gds: missing LEF {lef}")
template = (platform / "KLayout" / "asap7.lyt").read_text()
entries = "".join(f"<lef-files>{lef}</lef-files>" for lef in lefs)
technology = re.sub(r"<lef-files>.*?</lef-files>", lambda match: entries, template)
tech_file = out / "gds" / "klayout.lyt"
tech_file.parent.mkdir(exist_ok=True)
tech_file.write_text(technology)

# Standard cells come from the kit's GDS. The fakeram macros ship no layout, so their
# cells stay empty and sign-off treats them as black boxes by their LEF.
cells = [platform / "gds" / f"asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "SL")]
errors = def2stream.merge_gds(
    pya_mod=klayout.db,
    tech_file=str(tech_file),
    layer_map="",
    in_def=str(out / "6_final.def"),
    design_name="fmi",
    in_files=" ".join(str(cell) for cell in cells),
    seal_file="",
    out_file=str(out / "6_final.gds"),
    allow_empty=r"fakeram.*",
)
if errors:
    sys.exit(f"gds: {errors} errors in the merge")

# every macro of the DEF is in the GDS as a cell of its own
layout = klayout.db.Layout()
layout.read(str(out / "6_final.gds"))
top = layout.cell("fmi")
names = {layout.cell(instance.cell_index).name for instance in top.each_inst()}
missing = [name for name in ("fakeram7_64x256", "fakeram7_64x28", "fakeram_32x46") if name not in names]
if missing:
    sys.exit(f"gds: macros {missing} are not placed in the GDS")
print(f"gds: {out / '6_final.gds'} with {sum(1 for _ in top.each_inst())} instances")
