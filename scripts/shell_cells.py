"""Which placed cells belong to the shell, and stable names for the ones nextpnr names itself."""

LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "PDPW16KD")


def is_shell(name, cell_type):
    """Shell logic, and every I/O, clock and PLL cell wherever synthesis named it."""
    return name.startswith("shell.") or cell_type not in LOGIC_TYPES


def is_constant(name):
    """The packer's constant drivers, which drive DI pins without sharing their slice."""
    return name in ("$PACKER_GND", "$PACKER_VCC")


def chain_anchors(members):
    """Name the cells that the packer adds to shell carry chains.

    The packer gives feed-in and feed-out cells of a carry chain names from
    a counter of its own, which differ between the images. Such a cell is
    named here by the nearest shell cell of its chain and its distance from
    it (for example shell.link0.count_CCU2C_S0$CCU2_COMB0@-1). members holds
    (name, carry-in net, carry-out net) of every cell with a carry port.
    """
    following = {}
    by_input = {}
    for name, carry_in, carry_out in members:
        if carry_in is not None:
            by_input.setdefault(carry_in, []).append(name)
    has_previous = set()
    for name, _, carry_out in members:
        if carry_out is not None:
            for user in by_input.get(carry_out, []):
                following[name] = user
                has_previous.add(user)
    anchors = {}
    for name, _, _ in members:
        if name in has_previous:
            continue
        chain = [name]
        while chain[-1] in following and len(chain) <= len(members):
            chain.append(following[chain[-1]])
        named = [index for index, member in enumerate(chain) if member.startswith("shell.")]
        if not named:
            continue
        for index, member in enumerate(chain):
            if member.startswith("shell."):
                continue
            nearest = min(named, key=lambda position: (abs(position - index), position))
            anchors[member] = f"{chain[nearest]}@{index - nearest:+d}"
    return anchors


def shell_keys(entries, drivers=True):
    """Map every shell cell to the name that the frozen placement uses for it.

    entries holds (name, type, nets) of every placed cell, where nets maps
    the ports FCI, FCO, F and DI to their nets. Besides the shell's own
    cells, the packer's feed cells of shell carry chains belong to the
    shell, and so does the LUT that feeds a shell flop through its DI pin,
    because nextpnr places the two in one slice. Such a LUT is named by its
    flop (for example shell.link_boundary[0].transmit.spare_data_TRELLIS_FF_Q#DI).
    The frozen placement leaves these LUTs out (drivers=False), because the
    engine and the packer's constant cells differ between the images, and
    each goes to the LUT site beside its flop instead.
    """
    keys = {name: name for name, cell_type, _ in entries if is_shell(name, cell_type)}
    members = [(name, nets.get("FCI"), nets.get("FCO")) for name, cell_type, nets in entries
               if cell_type == "TRELLIS_COMB" and (nets.get("FCI") is not None or nets.get("FCO") is not None)]
    for name, key in chain_anchors(members).items():
        keys[name] = key
    luts = {nets["F"]: name for name, cell_type, nets in entries
            if drivers and cell_type == "TRELLIS_COMB" and nets.get("F") is not None and not is_constant(name)}
    for name, cell_type, nets in entries:
        if cell_type == "TRELLIS_FF" and name in keys and nets.get("DI") in luts:
            driver = luts[nets["DI"]]
            if driver not in keys:
                keys[driver] = f"{keys[name]}#DI"
    if len(set(keys.values())) != len(keys):
        raise ValueError("two shell cells share one key")
    return keys


def anchor(key):
    """The shell cell that a derived key is named by."""
    return key.split("@")[0].split("#")[0]


PORTS = ("FCI", "FCO", "F", "DI")


def json_entries(cells):
    """The entries of shell_keys from the cells of a nextpnr JSON netlist."""
    def nets(cell):
        found = {}
        for port in PORTS:
            bits = cell.get("connections", {}).get(port) or []
            if bits and isinstance(bits[0], int):
                found[port] = bits[0]
        return found
    return [(name, cell["type"], nets(cell)) for name, cell in cells.items()]
