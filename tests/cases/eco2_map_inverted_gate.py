import json
import sys

# each spare master and the kit's cell of the complementary function
COMPLEMENT = {
    "NAND2x1_ASAP7_75t_L": "AND2x2_ASAP7_75t_L",
    "NOR2x1_ASAP7_75t_L": "OR2x2_ASAP7_75t_L",
    "AOI22x1_ASAP7_75t_L": "AO22x1_ASAP7_75t_L",
    "OAI22x1_ASAP7_75t_L": "OA22x2_ASAP7_75t_L",
    "XOR2x1_ASAP7_75t_L": "XNOR2x1_ASAP7_75t_L",
    "INVx1_ASAP7_75t_L": "BUFx2_ASAP7_75t_L",
    "BUFx2_ASAP7_75t_L": "INVx1_ASAP7_75t_L",
}

source, target = sys.argv[1:3]
patches = json.load(open(source))
gate = patches["patches"][0]["gates"][0]
gate["master"] = COMPLEMENT[gate["master"]]
json.dump(patches, open(target, "w"), indent=1)
print(f"eco2_map_inverted_gate: {gate['name']} is now a {gate['master']}")
