#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

CUT_LAYERS = ["V7", "M8", "V8", "M9", "V9", "Pad"]
VT_TAGS = ["L", "SL"]
SRAM = "fakeram_256x64"


def publish(target, data):
    # other builds may be reading the kit, so a file changes only by rename, and only when its content does
    if isinstance(data, str):
        data = data.encode()
    if os.path.isfile(target) and os.path.getsize(target) == len(data) and open(target, "rb").read() == data:
        return
    temporary = f"{target}.{os.getpid()}.tmp"
    with open(temporary, "wb") as handle:
        handle.write(data)
    os.replace(temporary, target)


def lef_blocks(text):
    # top-level LEF statements that own an END line: LAYER, VIA, VIARULE, SITE, MACRO
    blocks = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        match = re.match(r"^(LAYER|VIA|VIARULE|SITE)\s+(\S+)", lines[index])
        if not match:
            blocks.append((None, None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        body = []
        while index < len(lines):
            body.append(lines[index])
            if re.match(rf"^END\s+{re.escape(name)}\s*$", lines[index]):
                break
            index += 1
        index += 1
        blocks.append((kind, name, body))
    return blocks


def names_cut_layer(body):
    for line in body:
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match and match.group(1) in CUT_LAYERS:
            return True
    return False


def write_tech_lef(source, target):
    kept = []
    for kind, name, body in lef_blocks(open(source).read()):
        if kind == "LAYER" and name in CUT_LAYERS:
            continue
        if kind in ("VIA", "VIARULE") and names_cut_layer(body):
            continue
        kept.extend(body)
    text = "".join(kept)
    for layer in CUT_LAYERS:
        if re.search(rf"\bLAYER\s+{layer}\b", text):
            sys.exit(f"stack: {layer} still named in {target}")
    publish(target, text)


def write_filtered(source, target, pattern):
    lines = [line for line in open(source) if not re.search(pattern, line)]
    publish(target, "".join(lines))


def write_lyt(source, target, tech_lef, cell_lefs):
    text = open(source).read()
    cut = "|".join(CUT_LAYERS)
    text = re.sub(rf"'({cut})(\.[A-Z]+)? : \d+/\d+';?", "", text)
    text = text.replace(";')", "')")
    text = re.sub(rf"\s*<connection>[^<]*\b({cut})\b[^<]*</connection>", "", text)
    text = re.sub(rf"\s*<symbols>({cut})='[^']*'</symbols>", "", text)
    lef_entries = "".join(f"<lef-files>{path}</lef-files>" for path in [tech_lef] + cell_lefs)
    text = re.sub(r"<lef-files>[^<]*</lef-files>", lef_entries, text)
    text = re.sub(r"<base-path>[^<]*</base-path>", f"<base-path>{os.path.dirname(target)}</base-path>", text)
    publish(target, text)


def unpack_lib(source, kit_lib):
    name = os.path.basename(source)
    if name.endswith(".gz"):
        target = os.path.join(kit_lib, name[:-3])
        with gzip.open(source, "rb") as packed:
            publish(target, packed.read())
    else:
        target = os.path.join(kit_lib, name)
        publish(target, open(source, "rb").read())
    return target


def corner_libs(platform, kit_lib, corner):
    lib_dir = os.path.join(platform, "lib", "NLDM")
    libs = []
    for tag in VT_TAGS:
        vt = tag + "VT"
        for group, stamp in [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")]:
            libs.append(unpack_lib(f"{lib_dir}/asap7sc7p5t_{group}_{vt}_{corner}_nldm_{stamp}.lib.gz", kit_lib))
        libs.append(unpack_lib(f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib", kit_lib))
    return libs


def tcl_list(items):
    return "[list \\\n  " + " \\\n  ".join(items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--kit", default="build/kit")
    args = parser.parse_args()

    kit = os.path.realpath(args.kit)
    kit_lib = os.path.join(kit, "lib")
    os.makedirs(kit_lib, exist_ok=True)
    platform = args.platform

    tech_lef = os.path.join(kit, "asap7_tech_m7.lef")
    write_tech_lef(f"{platform}/lef/asap7_tech_1x_201209.lef", tech_lef)

    # tracks and RC without the cut layers
    pattern = r"\b(" + "|".join(CUT_LAYERS) + r")\b"
    write_filtered(f"{platform}/openRoad/make_tracks.tcl", f"{kit}/make_tracks.tcl", pattern)
    write_filtered(f"{platform}/setRC.tcl", f"{kit}/set_rc.tcl", pattern)

    cell_lefs = [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in VT_TAGS]
    cell_lefs.append(f"{platform}/lef/{SRAM}.lef")
    write_lyt(f"{platform}/KLayout/asap7.lyt", f"{kit}/asap7_m7.lyt", tech_lef, cell_lefs)

    sram_lib = unpack_lib(f"{platform}/lib/NLDM/{SRAM}.lib", kit_lib)
    ss_libs = corner_libs(platform, kit_lib, "SS")
    ff_libs = corner_libs(platform, kit_lib, "FF")
    gds = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in VT_TAGS]

    publish(f"{kit}/kit.tcl", "".join([
        f"set kit_dir {kit}\n",
        f"set tech_lef {tech_lef}\n",
        f"set cell_lefs {tcl_list(cell_lefs)}\n",
        f"set sram_lib {sram_lib}\n",
        f"set ss_libs {tcl_list(ss_libs)}\n",
        f"set ff_libs {tcl_list(ff_libs)}\n",
        f"set gds_files {tcl_list(gds)}\n",
        f"set make_tracks_tcl {kit}/make_tracks.tcl\n",
        f"set set_rc_tcl {kit}/set_rc.tcl\n",
        f"set klayout_tech {kit}/asap7_m7.lyt\n",
    ]))
    print(f"stack: kit written to {kit} without {' '.join(CUT_LAYERS)}")


if __name__ == "__main__":
    main()
