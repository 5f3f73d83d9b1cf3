"""Manifest of the hand-off views: hash, size, the run and commit behind each file."""
import argparse
import csv
import hashlib
import json
import pathlib
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "bist", "shift")
TOP_SPEF = {"slow": "SS", "typical": "TT", "fast": "FF"}

# The SRAMs have a typical Liberty model only
ESTIMATE = "estimate: SRAM arcs from the typical model"
OWN_CORNER = "SRAM arcs at the typical model's own corner"


def fail(message):
    print(f"handoff manifest FAIL: {message}")
    sys.exit(1)


def views(slice_build, top_build, top_signoff):
    """Rows of (file, sources, stage key, sign-off input it must match, SRAM note)."""
    abstract = slice_build / "abstract"
    slice_final = [slice_build / "final.odb", "constraints/gwf_slice.sdc"]
    top_final = [top_build / "final.odb", "constraints/gwf_top.sdc"]
    slice_views = slice_build / "views.key"
    slice_key = slice_build / "final.key"
    top_key = top_build / "final.key"
    top_odb = (top_build / "final.odb", "gwf_top/final.odb")
    rows = [
        ("gwf_slice/gwf_slice.lef", [abstract / "gwf_slice.lef"], slice_views,
         (abstract / "gwf_slice.lef", "abstract/gwf_slice.lef"), ""),
        ("gwf_slice/gwf_slice.gds", [slice_build / "final.gds"], slice_key,
         (slice_build / "final.gds", "gwf_slice/final.gds"), ""),
        ("gwf_slice/gwf_slice.v", [slice_build / "final.v"], slice_key, None, ""),
    ]
    for corner in CORNERS:
        library = abstract / f"gwf_slice_{corner}.lib"
        rows.append((f"gwf_slice/gwf_slice_{corner}.lib", [library], slice_views,
                     (library, f"abstract/gwf_slice_{corner}.lib"),
                     OWN_CORNER if corner == "typical" else ESTIMATE))
    for corner in CORNERS:
        rows.append((f"gwf_slice/gwf_slice_{corner}.spef", [abstract / f"gwf_slice_{corner}.spef"],
                     slice_views, None, ""))
    for mode in MODES:
        rows.append((f"gwf_slice/gwf_slice_{mode}.sdc", slice_final, slice_key, None, ""))

    rows += [
        ("gwf_top/gwf_top.gds", [top_build / "final.gds"], top_key,
         (top_build / "final.gds", "gwf_top/final.gds"), ""),
        ("gwf_top/gwf_top.lef", [top_build / "final.odb"], top_key, top_odb, ""),
        ("gwf_top/gwf_top.v", [top_build / "final.v"], top_key, top_odb, ""),
    ]
    for corner in ("slow", "fast"):
        parasitics = top_signoff / "parasitics" / f"{TOP_SPEF[corner]}.spef"
        rows.append((f"gwf_top/gwf_top_{corner}.lib",
                     [top_build / "final.odb", parasitics, abstract / f"gwf_slice_{corner}.lib",
                      "constraints/gwf_top.sdc"],
                     top_key, top_odb, ESTIMATE))
    for corner in CORNERS:
        rows.append((f"gwf_top/gwf_top_{corner}.spef",
                     [top_signoff / "parasitics" / f"{TOP_SPEF[corner]}.spef"], top_key, top_odb, ""))
    for mode in MODES:
        rows.append((f"gwf_top/gwf_top_{mode}.sdc", top_final, top_key, top_odb, ""))
    return rows


hashes = {}


def sha256(path):
    path = pathlib.Path(path)
    if path not in hashes:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        digest = hashlib.sha256()
        with path.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        hashes[path] = digest.hexdigest()
    return hashes[path]


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("--out", type=pathlib.Path, required=True)
parser.add_argument("--slice-build", type=pathlib.Path, required=True)
parser.add_argument("--top-build", type=pathlib.Path, required=True)
parser.add_argument("--top-signoff", type=pathlib.Path, required=True)
options = parser.parse_args()

commit = git("rev-parse", "HEAD")
if git("status", "--porcelain"):
    commit += " dirty"

# Sign-off of the top records the hash of every input it read
report = options.top_signoff / "report.json"
try:
    signed = json.loads(report.read_text())["inputs"]
except (OSError, ValueError, KeyError) as error:
    fail(f"{report}: no inputs to check against ({error})")

rows = []
expected = set()
for name, sources, key, match, sram in views(options.slice_build, options.top_build, options.top_signoff):
    view = options.out / name
    expected.add(view)
    if match:
        source, suffix = match
        recorded = [value for path, value in signed.items() if path.endswith("/" + suffix)]
        if len(recorded) != 1:
            fail(f"{report} names {len(recorded)} inputs ending in {suffix}, 1 expected")
        if recorded[0] != sha256(source):
            fail(f"{source} is not the file that the top's sign-off read as {suffix}")
    for source in sources:
        sha256(source)
    if not key.is_file():
        fail(f"stage key {key} is missing")
    run = f"{key.parent.name}/{key.name} {key.read_text().strip()}"
    rows.append([name, sha256(view), view.stat().st_size, " ".join(map(str, sources)), run, commit,
                 sram or "none"])

stray = [str(path) for path in options.out.glob("gwf_*/*") if path not in expected]
if stray:
    fail(f"files not in the manifest: {' '.join(sorted(stray))}")

with (options.out / "manifest.csv").open("w", newline="") as stream:
    table = csv.writer(stream)
    table.writerow(["file", "sha256", "bytes", "sources", "run", "commit", "sram_models"])
    table.writerows(rows)
print(f"handoff manifest: {len(rows)} views, commit {commit}")
