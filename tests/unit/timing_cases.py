import tomllib

import numpy as np

from jessamine.timing import TimingContext
from unit_cases import CASES, Candidate

PS = 1e-12


def csr(nets, key, endpoint_ids):
    pointer, members = [0], []
    for net in nets:
        members.extend(endpoint_ids[name] for name in net.get(key, []))
        pointer.append(len(members))
    return np.array(pointer, dtype=np.int64), np.array(members, dtype=np.int64)


def load_timing_case(name):
    """The timing context and candidates of tests/cases/timing/NAME.toml (ps, ohms, um, fF)."""
    data = tomllib.loads((CASES / "timing" / f"{name}.toml").read_text())
    scenes, nets, endpoints = data["scenes"], data["nets"], data["endpoints"]
    endpoint_ids = {endpoint["name"]: index for index, endpoint in enumerate(endpoints)}
    net_ids = {net["name"]: index for index, net in enumerate(nets)}

    endpoint_net = np.zeros(len(endpoints), dtype=np.int64)
    for index, net in enumerate(nets):
        for endpoint in net.get("fanout", []) + net.get("capture", []):
            endpoint_net[endpoint_ids[endpoint]] = index

    fanout_ptr, fanout_endpoint = csr(nets, "fanout", endpoint_ids)
    capture_ptr, capture_endpoint = csr(nets, "capture", endpoint_ids)
    scene_count = len(scenes)
    arrays = {
        "net_setup_slack": np.array([net["setup_ps"] for net in nets]) * PS,
        "net_hold_slack": np.array([net["hold_ps"] for net in nets]) * PS,
        "net_driver_res": np.array([[net["driver_ohms"]] * scene_count for net in nets]),
        "net_wire_res": np.array([net["wire_ohms"] for net in nets]),
        "net_is_clock": np.array([net.get("clock", False) for net in nets]),
        "net_dont_touch": np.array([net.get("dont_touch", False) for net in nets]),
        "endpoint_setup_slack": np.array([endpoint["setup_ps"] for endpoint in endpoints]) * PS,
        "endpoint_hold_slack": np.array([endpoint["hold_ps"] for endpoint in endpoints]) * PS,
        "endpoint_net": endpoint_net,
        "fanout_ptr": fanout_ptr,
        "fanout_endpoint": fanout_endpoint,
        "capture_ptr": capture_ptr,
        "capture_endpoint": capture_endpoint,
        "scene_setup_wns": np.array(data["setup_wns_ps"]) * PS,
        "scene_setup_tns": np.zeros(scene_count),
        "scene_hold_wns": np.array(data["hold_wns_ps"]) * PS,
        "scene_hold_tns": np.zeros(scene_count),
    }
    context = TimingContext(scenes, [net["name"] for net in nets], [endpoint["name"] for endpoint in endpoints],
                            arrays)
    context.validate()

    candidates = []
    for entry in data["candidates"]:
        couplings = [(net_ids[net], round(run_um * 1000), round(spacing_um * 1000), kind, femtofarads * 1e-15)
                     for net, run_um, spacing_um, kind, femtofarads in entry["couplings"]]
        candidates.append(Candidate(entry["id"], "power", [], couplings=couplings))
    return context, candidates, data, endpoint_ids
