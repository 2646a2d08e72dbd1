#!/usr/bin/env python3
"""Checksums of the layout files and the commits whose sources they match"""

import argparse
import glob
import hashlib
import json
import os
import subprocess


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def recorded_inputs(netlist, spef):
    """Source checksums that the build left beside its outputs: stage stamps and the sign-off report"""
    recorded = {}
    sources = []
    for stamp in sorted(glob.glob(os.path.join(os.path.dirname(netlist), "stamps", "*"))):
        sources.append(stamp)
        with open(stamp) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and len(fields[0]) == 64:
                    recorded[fields[1]] = fields[0]
    report = os.path.normpath(os.path.join(os.path.dirname(spef), "..", "report.json"))
    if os.path.exists(report):
        sources.append(report)
        with open(report) as handle:
            recorded.update(json.load(handle).get("inputs", {}))
    return recorded, sources


def matching_commits(recorded, depth):
    """Commits, newest first, at which every tracked recorded file has its recorded checksum"""
    tracked = {path for path in recorded if not path.startswith("build/")}
    blob_sums = {}
    matches = []
    for commit in git("rev-list", f"--max-count={depth}", "HEAD").split():
        blobs = {}
        for line in git("ls-tree", "-r", commit, "--", *sorted(tracked)).splitlines():
            meta, path = line.split("\t", 1)
            blobs[path] = meta.split()[2]
        ok = set(blobs) == tracked
        for path, blob in blobs.items():
            if not ok:
                break
            if blob not in blob_sums:
                content = subprocess.run(["git", "cat-file", "blob", blob], capture_output=True, check=True).stdout
                blob_sums[blob] = hashlib.sha256(content).hexdigest()
            ok = blob_sums[blob] == recorded[path]
        if ok:
            matches.append(commit)
    return tracked, matches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=400)
    args = parser.parse_args()

    sums = {}
    for path in [args.netlist, args.layout, *args.spef]:
        sums[path] = sha256(path)
        print(f"sha256 {sums[path]}  {path}")

    recorded, sources = recorded_inputs(args.netlist, args.spef[0])
    if not sources:
        print("build record: none beside the netlist or the parasitics, so the commit is unknown")
        return
    print("build record: read from " + ", ".join(sources))
    for path, digest in sums.items():
        for name, listed in recorded.items():
            if name.startswith("build/") and os.path.basename(name) == os.path.basename(path):
                state = "matches" if listed == digest else "DIFFERS from"
                print(f"build record: {path} {state} the recorded {name}")
    tracked, matches = matching_commits(recorded, args.depth)
    if not matches:
        print(f"build record: no commit among the last {args.depth} matches the {len(tracked)} recorded sources")
        return
    print(f"build record: {len(tracked)} recorded sources match {len(matches)} commits, newest "
          f"{git('log', '-1', '--format=%h %s', matches[0]).strip()}, oldest "
          f"{git('log', '-1', '--format=%h %s', matches[-1]).strip()}")


if __name__ == "__main__":
    main()
