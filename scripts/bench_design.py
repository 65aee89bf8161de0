import json
import sys

design = json.load(open(sys.argv[1]))
bench = design["bench"]
fields = {
    "top": [bench["top"]],
    "runs": bench["plusargs"],
    "sources": design["files"] + bench["files"],
    "period": [f"{design['clocks'][0]['period_ns']:g}"],
}
print("\n".join(fields[sys.argv[2]]))
