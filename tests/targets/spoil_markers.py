import json
import re
import sys

# A copy of a top's sign-off report whose drc check names a copy of its marker list with one M8.S.8 marker
# added, for the targets' bad-input run.
source, report_out, markers_out = sys.argv[1:4]
with open(source) as handle:
    report = json.load(handle)
check = report["checks"]["drc"]
deck = next(item for item in check["items"] if item["name"] == "deck")
markers = re.search(r"markers in (\S+)$", deck["text"]).group(1)
with open(markers) as handle:
    text = handle.read()
with open(markers_out, "w") as handle:
    handle.write(text + "M8.S.8 0.0 2.1 414.288 2.6\n")
deck["text"] = deck["text"].replace(markers, markers_out)
check["figures"]["drc_stock_markers"]["value"] += 1
with open(report_out, "w") as handle:
    json.dump(report, handle)
