"""Summary line of the routing trial of the LEF view."""

import os


def route_summary(work):
    path = os.path.join(work, "route.txt")
    if not os.path.isfile(path):
        return "route: no figures"
    with open(path) as handle:
        return handle.read().strip()
