# Manifest of the hand-off views

import argparse
import hashlib
import json
import os
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def fail(message):
    print(f"FAIL views_manifest: {message}")
    sys.exit(1)


def git(*arguments):
    try:
        return subprocess.run(["git", "-C", repository, *arguments], check=True, capture_output=True,
                              text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(arguments)}: {error}")


def digest(path):
    sha256 = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha256.update(block)
    return sha256.hexdigest()


# list the views and what each one is for
views = {
    "hfe.lef": "LEF abstract, the M7 bands left open",
    "hfe.gds": "layout",
    "hfe.v": "gate netlist without taps, fillers and decaps",
    "hfe.spef": "parasitics of the kit's one extraction corner, for SS, TT and FF alike",
}
for mode in MODES:
    views[f"hfe_{mode}.sdc"] = f"constraints/{mode}.sdc without set_driving_cell, as the models were written"
    for corner in CORNERS:
        views[f"hfe_{mode}_{corner}.lib"] = f"timing model, {mode} mode, {corner} corner"

parser = argparse.ArgumentParser()
parser.add_argument("--views", default="build/views")
parser.add_argument("--database", default="build/flow/results/asap7/hfe/base/6_final.odb")
arguments = parser.parse_args()
repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# check that the folder holds the views and nothing else
try:
    present = sorted(name for name in os.listdir(arguments.views) if name != "MANIFEST")
except OSError as error:
    fail(f"cannot read the views folder: {error}")
missing = [name for name in views if name not in present]
extra = [name for name in present if name not in views]
if missing:
    fail(f"{len(missing)} views missing from {arguments.views}: {', '.join(missing)}")
if extra:
    fail(f"{len(extra)} files in {arguments.views} are no views: {', '.join(extra)}")
if not os.path.isfile(arguments.database):
    fail(f"cannot read the database {arguments.database}")

# name the commit
commit = git("rev-parse", "HEAD").strip()
changes = [line[3:] for line in git("status", "--porcelain").splitlines()]
print(f"views_manifest: commit {commit}, {len(changes)} changed or untracked paths")

# hash the database and every view
print(f"views_manifest: hashing {arguments.database}")
database = {"path": os.path.realpath(arguments.database), "size": os.path.getsize(arguments.database),
            "sha256": digest(arguments.database)}
files = []
for name, use in views.items():
    path = os.path.join(arguments.views, name)
    files.append({"name": name, "use": use, "size": os.path.getsize(path), "sha256": digest(path)})
    print(f"views_manifest: {name} {files[-1]['size']} bytes")

# write the manifest
manifest = {
    "design": "hfe",
    "commit": commit,
    "dirty": bool(changes),
    "changes": changes,
    "database": database,
    "views": files,
}
path = os.path.join(arguments.views, "MANIFEST")
with open(path, "w") as handle:
    json.dump(manifest, handle, indent=2)
    handle.write("\n")
print(f"PASS views_manifest: {path} lists {len(files)} views of commit {commit[:7]}"
      f"{' with changes' if changes else ''}")
