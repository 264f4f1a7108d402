import json
import os


def items(mapping):
    iterator = iter(mapping)
    while True:
        try:
            pair = next(iterator)
        except StopIteration:
            return
        yield pair.first, pair.second


def route_delay(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def location(cell):
    if cell.bel is None:
        return None
    place = ctx.getBelLocation(cell.bel)
    return [place.x, place.y, place.z]


# EDGE CLOCK TREE
# nextpnr splits the ECLKSYNCB output into a net to the bank's edge clock
# buffer and a net from the buffer to the I/O cells, so the delay to a pad's
# ODDRX2F is the sum of the two routes.
delays = {}
for name, net in items(ctx.nets):
    driver = net.driver.cell
    if driver is None or driver.type != "TRELLIS_ECLKBUF":
        continue
    source = driver.ports["A"].net if "A" in [port for port, _ in items(driver.ports)] else None
    feed = 0.0
    if source is not None and source.driver.cell is not None and source.driver.cell.type == "ECLKSYNCB":
        feed = max(route_delay(source, user) for user in source.users if user.cell.name == driver.name)
    for user in net.users:
        if user.port != "ECLK":
            continue
        gearing = user.cell
        pad = gearing.name.replace("$tr_io$IOL", "").replace("$IOL", "")

        # GEARING TO PAD
        # The ODDRX2F output reaches the pad buffer through the I/O cell's own
        # wires; their routed delay is added to the clock route.
        output_route, pad_cell = None, None
        for _, port in items(gearing.ports):
            if port.net is None or port.type != PORT_OUT:  # noqa: F821
                continue
            for pad_user in port.net.users:
                if pad_user.cell.type == "TRELLIS_IO":
                    delay = route_delay(port.net, pad_user)
                    output_route = delay if output_route is None else max(output_route, delay)
                    pad_cell = pad_user.cell
        clock_route = feed + route_delay(net, user)
        delays[pad] = {
            "edge_net": name,
            "clock_route_ns": clock_route,
            "output_route_ns": output_route,
            "delay_ns": clock_route + (output_route or 0.0),
            "gearing_location": location(gearing),
            "pad_location": location(pad_cell) if pad_cell is not None else None,
        }

with open(os.environ.get("EDGE_DELAY_FILE", "edge_delays.json"), "w") as output:
    json.dump(delays, output, indent=1, sort_keys=True)
