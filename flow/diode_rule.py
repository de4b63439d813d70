"""The diode rule at the SRAMs' edges, shared by the stages that place diodes and by the check.

OpenROAD's abstract of an SRAM carries no antenna values for the metal and gates inside
it, so a net across the SRAM's edge can break the kit's antenna rule in the GDS while
check_antennas passes. The rule therefore protects every such net by a diffusion beside
the pin rather than by an estimate of its ratio, since a new route moves the faults to
other nets (flow/README.rst, Antenna diodes at SRAM edges):

- each SRAM input has a diode (sg13g2_antennanp) on its net within BESIDE_UM of the pin;
- each standard-cell input that an SRAM output drives has one within BESIDE_UM as well;
- an SRAM input tied by a tie cell of its own counts that tie as a diode, since the tie's
  output is source and drain diffusion of 0.30 um2 (tielo) or 0.39 um2 (tiehi) on Metal1,
  which the kit's deck counts as a diode from 0.16 um2 on; where the tie lies further off
  than BESIDE_UM, the input gets a diode like any other.

Distances are Manhattan, between the centres of the two pins' boxes.
"""

DIODE = "sg13g2_antennanp"
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
BESIDE_UM = 35.0


def centre(iterm):
    box = iterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def is_diode(iterm):
    return iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL"


def pin_name(iterm):
    return f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"


def signal_net(iterm):
    net = iterm.getNet()
    if net is None or net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        return None
    return net


def required(block):
    """(iterm, kind) for every pin the rule covers, in name order.

    kind is 'SRAM input', 'tied input' (an SRAM input whose net has only tie cells as its
    drivers) or 'driven gate'.
    """
    found = []
    for inst in sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                       key=lambda inst: inst.getName()):
        for iterm in sorted(inst.getITerms(), key=lambda iterm: iterm.getMTerm().getName()):
            net = signal_net(iterm)
            if net is None:
                continue
            if iterm.isInputSignal():
                drivers = [other for other in net.getITerms() if other.isOutputSignal()]
                tied = bool(drivers) and all(other.getInst().getMaster().getName() in TIES for other in drivers)
                found.append((iterm, "tied input" if tied else "SRAM input"))
            elif iterm.isOutputSignal():
                for load in sorted(net.getITerms(), key=pin_name):
                    if load.isInputSignal() and not load.getInst().getMaster().isBlock() and not is_diode(load):
                        found.append((load, "driven gate"))
    return found


def protectors(iterm, kind):
    """The pins on the net that count as this pin's diode."""
    net = signal_net(iterm)
    if net is None:
        return []
    return [other for other in net.getITerms() if is_diode(other)
            or (kind == "tied input" and other.isOutputSignal() and other.getInst().getMaster().getName() in TIES)]


def nearest(iterm, kind, dbu):
    """(distance in um, protecting pin) of the nearest protector on the net, or (None, None)."""
    x, y = centre(iterm)
    best = (None, None)
    for other in protectors(iterm, kind):
        ox, oy = centre(other)
        distance = (abs(ox - x) + abs(oy - y)) / dbu
        if best[0] is None or distance < best[0]:
            best = (distance, other)
    return best


def audit(block):
    """(iterm, kind, distance or None) for every covered pin, in name order."""
    dbu = block.getDbUnitsPerMicron()
    return [(iterm, kind, nearest(iterm, kind, dbu)[0]) for iterm, kind in required(block)]


def misses(rows):
    return [(iterm, kind, distance) for iterm, kind, distance in rows
            if distance is None or distance > BESIDE_UM]


def write_listing(path, rows, title):
    """One line a covered pin: its distance to its diode or tie, or 'none'."""
    with open(path, "w") as listing:
        listing.write(f"# {title}; limit {BESIDE_UM:.0f} um\n")
        for iterm, kind, distance in rows:
            shown = f"{distance:8.2f}" if distance is not None else "    none"
            listing.write(f"{shown}  {kind:<12}  {pin_name(iterm)}  {iterm.getNet().getName()}\n")


class Spots:
    """Row positions for new diodes: free sites, or sites freed by pushing cells along a row.

    Cells of one row height are kept per row in x order; macros with their halos,
    blockages, cells of other heights and cells not in PLACED status are fixed. A new diode is fixed once taken.
    """

    BUCKET_UM = 20

    def __init__(self, block, master):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.bucket = self.BUCKET_UM * self.dbu
        self.width = master.getWidth()
        self.height = master.getHeight()
        self.rows = [row for row in block.getRows() if row.getSite().getHeight() == self.height]
        self.row_at = {row.getOrigin()[1]: row for row in self.rows}
        self.fixed = {}
        self.in_row = {y: [] for y in self.row_at}
        for inst in block.getInsts():
            box = inst.getBBox()
            rectangle = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.yMax() - box.yMin() == self.height and box.yMin() in self.in_row and not inst.getMaster().isBlock():
                movable = inst.getPlacementStatus() == "PLACED"
                self.in_row[box.yMin()].append([box.xMin(), box.xMax(), inst, movable])
            else:
                self.add_fixed(rectangle)
            halo = inst.getHalo()
            if halo is not None:
                self.add_fixed((box.xMin() - halo.xMin(), box.yMin() - halo.yMin(),
                                box.xMax() + halo.xMax(), box.yMax() + halo.yMax()))
        for blockage in block.getBlockages():
            box = blockage.getBBox()
            self.add_fixed((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
        for items in self.in_row.values():
            items.sort(key=lambda item: item[0])

    def buckets(self, box):
        x1, y1, x2, y2 = box
        for bx in range(x1 // self.bucket, x2 // self.bucket + 1):
            for by in range(y1 // self.bucket, y2 // self.bucket + 1):
                yield bx, by

    def add_fixed(self, box):
        for key in self.buckets(box):
            self.fixed.setdefault(key, []).append(box)

    @staticmethod
    def overlaps(a, b):
        return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]

    def fixed_free(self, box):
        return not any(self.overlaps(box, other) for key in self.buckets(box) for other in self.fixed.get(key, []))

    def free(self, box):
        items = self.in_row.get(box[1])
        if items is None:
            return self.fixed_free(box)
        if any(item[0] < box[2] and item[1] > box[0] for item in items):
            return False
        return self.fixed_free(box)

    def take(self, box, inst=None):
        items = self.in_row.get(box[1])
        if items is None:
            self.add_fixed(box)
            return
        items.append([box[0], box[2], inst, False])
        items.sort(key=lambda item: item[0])

    def nearest(self, anchor, search_um, score=None):
        """(score, x, y, orient, extra) of the best free spot within search_um of anchor, or None.

        score(box) returns None to refuse a spot, or (rank, extra); spots compare by rank,
        then by the Manhattan distance of the spot's centre to anchor. Without score every
        free spot has rank 0.
        """
        tx, ty = anchor
        reach = int(search_um * self.dbu)
        best = None
        for row in self.rows:
            ox, oy = row.getOrigin()
            if abs(oy + self.height // 2 - ty) > reach:
                continue
            step = row.getSpacing()
            first = max(0, (tx - reach - ox) // step)
            last = min(row.getSiteCount() - self.width // step, (tx + reach - ox) // step + 1)
            for site in range(first, last + 1):
                x = ox + site * step
                distance = abs(x + self.width // 2 - tx) + abs(oy + self.height // 2 - ty)
                if distance > reach or (best is not None and best[0][0] == 0 and distance >= best[0][1]):
                    continue
                box = (x, oy, x + self.width, oy + self.height)
                if not self.free(box):
                    continue
                rank, extra = (0, None) if score is None else (score(box) or (None, None))
                if rank is None:
                    continue
                if best is None or (rank, distance) < best[0]:
                    best = ((rank, distance), x, oy, row.getOrient(), extra)
        return best

    def _push(self, row, x, right, max_moves):
        """Cells to move, as (item, new x), so that [x, x + width) is free, or None."""
        ox, oy = row.getOrigin()
        end = ox + row.getSiteCount() * row.getSpacing()
        items = self.in_row[oy]
        if any(item[0] < x < item[1] for item in items) if right else \
                any(item[0] < x + self.width < item[1] for item in items):
            return None
        moves = []
        if right:
            edge = x + self.width
            for item in items:
                if item[0] < x:
                    continue
                if item[0] >= edge:
                    break
                size = item[1] - item[0]
                if not item[3] or len(moves) == max_moves or edge + size > end \
                        or not self.fixed_free((edge, oy, edge + size, oy + self.height)):
                    return None
                moves.append((item, edge))
                edge += size
        else:
            edge = x
            for item in reversed(items):
                if item[1] > x + self.width:
                    continue
                if item[1] <= edge:
                    break
                size = item[1] - item[0]
                if not item[3] or len(moves) == max_moves or edge - size < ox \
                        or not self.fixed_free((edge - size, oy, edge, oy + self.height)):
                    return None
                moves.append((item, edge - size))
                edge -= size
        return moves

    def make_room(self, anchor, search_um, max_moves=24):
        """(distance, x, y, orient, moved cells) of the nearest site within search_um of anchor
        that pushing at most max_moves cells along its row by the diode's width frees, or None.

        The cells are moved at once; the caller takes the spot.
        """
        tx, ty = anchor
        reach = int(search_um * self.dbu)
        best = None
        for row in self.rows:
            ox, oy = row.getOrigin()
            rise = abs(oy + self.height // 2 - ty)
            if rise > reach:
                continue
            step = row.getSpacing()
            centre_site = (tx - self.width // 2 - ox) // step
            for offset in range(0, (reach - rise) // step + 1):
                if best is not None and rise + offset * step >= best[0]:
                    break
                for site in {centre_site - offset, centre_site + offset}:
                    x = ox + site * step
                    if site < 0 or x + self.width > ox + row.getSiteCount() * step:
                        continue
                    distance = abs(x + self.width // 2 - tx) + rise
                    if distance > reach or not self.fixed_free((x, oy, x + self.width, oy + self.height)):
                        continue
                    options = [moves for moves in (self._push(row, x, True, max_moves), self._push(row, x, False, max_moves))
                               if moves is not None]
                    if not options:
                        continue
                    moves = min(options, key=len)
                    if best is None or (distance, len(moves)) < (best[0], len(best[4])):
                        best = (distance, x, oy, row.getOrient(), moves)
        if best is None:
            return None
        distance, x, y, orient, moves = best
        for item, new_x in moves:
            size = item[1] - item[0]
            item[2].setLocation(new_x + (item[2].getLocation()[0] - item[2].getBBox().xMin()), y + (item[2].getLocation()[1] - item[2].getBBox().yMin()))
            item[0], item[1] = new_x, new_x + size
        self.in_row[y].sort(key=lambda item: item[0])
        return (distance, x, y, orient, [item[2] for item, new_x in moves])
