import argparse
import os
import sys

import klayout.db as pya

sys.path.insert(0, os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "util"))
import def2stream  # noqa: E402
import generate_klayout_tech  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--template", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--name", required=True)
parser.add_argument("--lefs", required=True)
parser.add_argument("--gds", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# TECHNOLOGY FILE
# LEF paths are written relative to the DEF's folder, where the reader looks.
tech_file = os.path.join(os.path.dirname(args.out), "klayout.lyt")
generate_klayout_tech.generate_klayout_tech(
    template_lyt=args.template,
    output_lyt=tech_file,
    lef_files=args.lefs.split(),
    reference_dir=os.path.dirname(os.path.abspath(args.def_file)),
    map_files=[],
    use_relative_paths=True,
)

# MERGE
errors = def2stream.merge_gds(
    pya_mod=pya,
    tech_file=tech_file,
    layer_map="",
    in_def=args.def_file,
    design_name=args.name,
    in_files=args.gds,
    seal_file="",
    out_file=args.out,
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
)
if errors:
    os.remove(args.out)
    sys.exit(f"gds: {errors} errors, see the log")
