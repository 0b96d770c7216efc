#!/bin/bash
# This release's bench on release 1.2's RTL, taken from git and patched
# Passes only if each run of the three release 1.3 fixes fails there and the
# control run, which no fix touches, passes.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/bench-release12}
jobs=${2:-2}
release=77f6e52
failing=(frac_delay commit_idle marker_shift)
control=delay

stop() {
    echo "bench-release12: FAIL, $*"
    exit 1
}

# release 1.2's tree
rm -rf "$out"
mkdir -p "$out/tree" || stop "cannot make $out"
git archive "$release" | tar -x -C "$out/tree" || stop "cannot extract $release"
git show "$release:eco/release-1.2.patch" | patch -d "$out/tree" -p1 -s --no-backup-if-mismatch \
    || stop "release-1.2.patch does not apply to $release"
cmp -s rtl/rotator_phase.sv "$out/tree/rtl/rotator_phase.sv" && stop "the patched tree has this release's rotator"

# This design's description with release 1.2's RTL files. Each new case is a
# run of its own here, so that each one is judged alone.
python3 - "$out" "${failing[@]}" "$control" > "$out/design.json" <<'EOF' || stop "no design description"
import json, os, sys
out, names = sys.argv[1], sys.argv[2:]
with open("design.json") as handle:
    design = json.load(handle)
for key in ("files", "inc"):
    paths = [os.path.join(out, "tree", path) for path in design[key]]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        raise SystemExit("release 1.2 has no " + " ".join(missing))
    design[key] = paths
design["bench"]["plusargs"] = ["+test=" + name for name in names]
print(json.dumps(design, indent=1))
EOF
cat > "$out/sdu_release12.toml" <<EOF
include = ["signoff/sdu.limits.toml", "signoff/sdu_common.toml"]
name = "sdu-release12"
design = "$out/design.json"
EOF

signoff run "$out/sdu_release12.toml" --only bench -j "$jobs" --out "$out/signoff" > "$out/bench.txt" 2>&1
[ -f "$out/signoff/report.json" ] || { tail -5 "$out/bench.txt"; stop "the bench did not run"; }

# each run's verdict, with its first mismatch
python3 - "$out/signoff" "$control" "${failing[@]}" <<'EOF' || stop "a new run passes on release 1.2, or the control run fails"
import json, os, sys
folder, control, failing = sys.argv[1], sys.argv[2], sys.argv[3:]
report = json.load(open(os.path.join(folder, "report.json")))
items = {item["name"]: item["status"] for item in report["checks"]["bench"]["items"]}
ok = True
for name in failing + [control]:
    status = items.get("run/test=" + name, "missing")
    wanted = "pass" if name == control else "fail"
    first = ""
    log = os.path.join(folder, "bench", "run.test=%s.log" % name)
    if os.path.isfile(log):
        lines = [line.strip() for line in open(log) if line.startswith(("MISMATCH", "BENCH"))]
        first = lines[0] if lines else ""
    print("%-13s %-7s (wanted %s)  %s" % (name, status, wanted, first))
    ok &= status == wanted
sys.exit(0 if ok else 1)
EOF
echo "bench-release12: PASS, frac_delay, commit_idle and marker_shift fail on release 1.2's RTL, and $control passes"
