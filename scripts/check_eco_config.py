import json
import re
import sys
import tomllib

base_toml, eco_toml, base_json, eco_json = sys.argv[1:5]

# A functional ECO's sources are patched copies under a folder of the build, and its bench adds runs.
# Given as "sources", every such folder is taken off the file names before the comparison.
sources = len(sys.argv) > 5 and sys.argv[5] == "sources"
SOURCES = re.compile(r"^(build/[^/]+|\$\w+)/src/")


# SIGN-OFF CONFIGURATIONS
# The 832 MHz configuration differs from the 800 MHz one only in its design description, results
# folders, frozen start, functional constraints and the drop goal that the plan sets for 800 MHz. The
# low-power stepping adds its power goal.
def configuration(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    for key in ("design", "vars", "files", "frozen"):
        config.pop(key, None)
    config["mode"] = [mode | {"sdc": None} if mode["name"] == "func" else mode for mode in config.get("mode", [])]
    config["goal"] = [goal for goal in config.get("goal", []) if goal.get("figure") not in ("ir_drop_pct", "power_mw")]
    if sources:
        for bench in config.get("extra_bench", []):
            bench["files"] = [SOURCES.sub("", name) for name in bench["files"]]
    return config


# DESIGN DESCRIPTIONS
# The core clock and the functional constraints are the revision's own.
def design(path):
    with open(path) as file:
        description = json.load(file)
    description["clocks"][0] |= {"period_ns": None, "target_ns": None}
    description["flow"]["sdc"] = None
    if sources:
        description["files"] = [SOURCES.sub("", name) for name in description["files"]]
        description["bench"]["files"] = [SOURCES.sub("", name) for name in description["bench"]["files"]]
        description["model"] = SOURCES.sub("", description["model"])
        description["bench"]["plusargs"] = None
    return description


failed = False
for (base, eco), read in (((base_toml, eco_toml), configuration), ((base_json, eco_json), design)):
    one, other = read(base), read(eco)
    keys = sorted(key for key in one.keys() | other.keys() if one.get(key) != other.get(key))
    if keys:
        print(f"FAIL {eco} differs from {base} in: {', '.join(keys)}")
        failed = True
if failed:
    sys.exit(1)
print(f"PASS {eco_toml} follows {base_toml}")
