import heapq
from dataclasses import dataclass

import numpy as np
import scipy.sparse as sparse
import scipy.sparse.csgraph as csgraph
import scipy.sparse.linalg as sparse_linalg

NETS = ("power", "ground")

GRAPH_KEYS = ("node_x", "node_y", "node_layer", "edge_a", "edge_b", "edge_g", "edge_kind", "edge_layer",
              "feed_node", "load_node", "load_inst", "load_share")

# SuperLU solves a dozen right-hand sides at about half the cost per column of one, and slows again
# past that as the block leaves the cache
SOLVE_CHUNK = 12

# candidates with more new nodes than this are reduced with a sparse factorization
SMALL_REDUCTION = 48

# updates on more nodes than this keep a sparse matrix
DENSE_LIMIT = 96
# updates on more nodes than this are scored by conjugate gradients on the factored grid, which settle in fewer
# solves than the Woodbury identity takes, one for each node; they stop once the correction is below a share of
# the net's worst drop
ITERATED_ABOVE = 12
CG_TOLERANCE = 1e-12
CG_ITERATIONS = 200
# an update of at most this many nodes before its new nodes are eliminated is formed on a dense matrix
SMALL_UPDATE = 300


class ModelError(Exception):
    pass


@dataclass
class NetGraph:
    name: str
    node_x: np.ndarray
    node_y: np.ndarray
    node_layer: np.ndarray
    edge_a: np.ndarray
    edge_b: np.ndarray
    edge_g: np.ndarray
    edge_kind: np.ndarray
    edge_layer: np.ndarray
    feed_node: np.ndarray
    load_node: np.ndarray
    load_inst: np.ndarray
    load_share: np.ndarray

    @classmethod
    def from_arrays(cls, arrays, name):
        values = {}
        for key in GRAPH_KEYS:
            full = f"{name}_{key}"
            if full not in arrays:
                raise ModelError(f"snapshot has no array {full}")
            values[key] = np.asarray(arrays[full])
        return cls(name=name, **values)

    @property
    def node_count(self):
        return len(self.node_x)

    def validate(self, instance_count):
        n = self.node_count
        for key in ("node_y", "node_layer"):
            if len(getattr(self, key)) != n:
                raise ModelError(f"{self.name}: {key} has {len(getattr(self, key))} entries for {n} nodes")
        m = len(self.edge_a)
        for key in ("edge_b", "edge_g", "edge_kind", "edge_layer"):
            if len(getattr(self, key)) != m:
                raise ModelError(f"{self.name}: {key} has {len(getattr(self, key))} entries for {m} edges")
        k = len(self.load_node)
        for key in ("load_inst", "load_share"):
            if len(getattr(self, key)) != k:
                raise ModelError(f"{self.name}: {key} has {len(getattr(self, key))} entries for {k} loads")
        for key in ("edge_a", "edge_b", "feed_node", "load_node"):
            ids = getattr(self, key)
            if len(ids) and (ids.min() < 0 or ids.max() >= n):
                raise ModelError(f"{self.name}: {key} refers to a node outside 0..{n - 1}")
        if len(self.load_inst) and (self.load_inst.min() < 0 or self.load_inst.max() >= instance_count):
            raise ModelError(f"{self.name}: load_inst refers to an instance outside 0..{instance_count - 1}")
        if not np.all(np.isfinite(self.edge_g)) or np.any(self.edge_g <= 0):
            raise ModelError(f"{self.name}: edge conductances must be finite and positive")
        if not np.all(np.isfinite(self.load_share)) or np.any(self.load_share < 0):
            raise ModelError(f"{self.name}: load shares must be finite and not negative")
        if len(self.feed_node) == 0:
            raise ModelError(f"{self.name}: the net has no feed node")

    def refined(self, points):
        """The graph with a node at each (x, y, metal level) point, and the node ids.

        A point inside a straight wire edge splits it, with the conductance shared by length; a point
        on an existing node takes that node; a point on no metal of the net gets -1.  New metal that
        crosses an existing edge must land on such a node, since splitting an edge is not an added
        conductance."""
        points = np.asarray(points, dtype=np.int64).reshape(-1, 3)
        ids = np.full(len(points), -1, dtype=np.int64)
        existing = {}
        for node, key in enumerate(zip(self.node_x.tolist(), self.node_y.tolist(), self.node_layer.tolist())):
            existing.setdefault(key, node)

        # straight wire edges indexed by level, direction and the coordinate they run along
        runs = {}
        wires = np.flatnonzero(self.edge_kind == 0)
        ax, ay = self.node_x[self.edge_a[wires]], self.node_y[self.edge_a[wires]]
        bx, by = self.node_x[self.edge_b[wires]], self.node_y[self.edge_b[wires]]
        level = self.node_layer[self.edge_a[wires]]
        for edge, x0, y0, x1, y1, lev in zip(wires.tolist(), ax.tolist(), ay.tolist(), bx.tolist(), by.tolist(),
                                             level.tolist()):
            if y0 == y1 and x0 != x1:
                runs.setdefault((lev, "H", y0), []).append((min(x0, x1), max(x0, x1), edge))
            elif x0 == x1 and y0 != y1:
                runs.setdefault((lev, "V", x0), []).append((min(y0, y1), max(y0, y1), edge))
        for items in runs.values():
            items.sort()

        splits = {}
        for index, (x, y, lev) in enumerate(points.tolist()):
            node = existing.get((x, y, lev))
            if node is not None:
                ids[index] = node
                continue
            for direction, along, across in (("H", x, y), ("V", y, x)):
                for lo, hi, edge in runs.get((lev, direction, across), ()):
                    if lo > along:
                        break
                    if lo < along < hi:
                        splits.setdefault(edge, {}).setdefault(along, []).append(index)
                        break
                else:
                    continue
                break

        node_x, node_y, node_layer = list(self.node_x), list(self.node_y), list(self.node_layer)
        removed = []
        extra = []
        for edge, positions in splits.items():
            a, b = int(self.edge_a[edge]), int(self.edge_b[edge])
            horizontal = self.node_y[a] == self.node_y[b]
            start = int(self.node_x[a] if horizontal else self.node_y[a])
            end = int(self.node_x[b] if horizontal else self.node_y[b])
            chain = [(0.0, a)]
            for along in sorted(positions, key=lambda value: abs(value - start)):
                node = len(node_x)
                sample = points[positions[along][0]]
                node_x.append(sample[0])
                node_y.append(sample[1])
                node_layer.append(sample[2])
                ids[positions[along]] = node
                chain.append((abs(along - start) / abs(end - start), node))
            chain.append((1.0, b))
            removed.append(edge)
            for (t0, n0), (t1, n1) in zip(chain, chain[1:]):
                extra.append((n0, n1, self.edge_g[edge] / (t1 - t0), self.edge_kind[edge], self.edge_layer[edge]))

        keep = np.ones(len(self.edge_a), dtype=bool)
        keep[removed] = False
        extra = list(zip(*extra)) if extra else [[], [], [], [], []]
        graph = NetGraph(
            name=self.name,
            node_x=np.array(node_x, dtype=self.node_x.dtype),
            node_y=np.array(node_y, dtype=self.node_y.dtype),
            node_layer=np.array(node_layer, dtype=self.node_layer.dtype),
            edge_a=np.concatenate([self.edge_a[keep], np.array(extra[0], dtype=self.edge_a.dtype)]),
            edge_b=np.concatenate([self.edge_b[keep], np.array(extra[1], dtype=self.edge_b.dtype)]),
            edge_g=np.concatenate([self.edge_g[keep], np.array(extra[2], dtype=float)]),
            edge_kind=np.concatenate([self.edge_kind[keep], np.array(extra[3], dtype=self.edge_kind.dtype)]),
            edge_layer=np.concatenate([self.edge_layer[keep], np.array(extra[4], dtype=self.edge_layer.dtype)]),
            feed_node=self.feed_node, load_node=self.load_node, load_inst=self.load_inst,
            load_share=self.load_share)
        return graph, ids


@dataclass
class Update:
    """Conductance added among existing nodes of one net: a Laplacian block over `nodes`, dense or sparse. An
    exact update also takes conductance away, where new metal places the grid's nodes again. footprint holds
    (level, x0, y0, x1, y1) boxes of the grid that it was formed from, where one is known."""
    net: str
    nodes: np.ndarray
    matrix: object
    key: object = None
    footprint: object = None

    @property
    def empty(self):
        return len(self.nodes) < 2

    def edges(self):
        if sparse.issparse(self.matrix):
            upper = sparse.triu(self.matrix, 1).tocoo()
            keep = upper.data != 0
            return self.nodes[upper.row[keep]], self.nodes[upper.col[keep]], -upper.data[keep]
        k = len(self.nodes)
        rows, cols = np.triu_indices(k, 1)
        conductance = -self.matrix[rows, cols]
        keep = conductance != 0
        return self.nodes[rows[keep]], self.nodes[cols[keep]], conductance[keep]


def eliminate(nodes, matrix, inner):
    """Schur complement of the Laplacian block onto the nodes not flagged inner.

    Inner nodes carry no load, so node voltages outside them are unchanged.  An inner group that
    touches no outer node floats and is dropped."""
    inner = np.asarray(inner, dtype=bool)
    if not inner.any():
        return nodes, matrix
    outer = ~inner
    if not outer.any():
        return nodes[:0], np.zeros((0, 0))
    if sparse.issparse(matrix):
        return sparse_schur(nodes, matrix, inner)
    linked = matrix != 0
    inner_kept = np.zeros(len(nodes), dtype=bool)
    reached = outer.copy()
    while True:
        grown = reached | linked[reached].any(axis=0)
        if (grown == reached).all():
            break
        reached = grown
    inner_kept = inner & reached
    outer_index = np.flatnonzero(outer)
    inner_index = np.flatnonzero(inner_kept)
    reduced = matrix[np.ix_(outer_index, outer_index)]
    if len(inner_index):
        coupling = matrix[np.ix_(outer_index, inner_index)]
        block = matrix[np.ix_(inner_index, inner_index)]
        reduced = reduced - coupling @ np.linalg.solve(block, coupling.T)
    reduced = 0.5 * (reduced + reduced.T)
    return nodes[outer_index], reduced


def reduce_edges(net, edges, node_count, key=None, keep=()):
    """Equivalent conductance among existing nodes of a list of (node_a, node_b, siemens).

    Node ids at or above node_count are new nodes with no load, and are eliminated, apart from those in
    keep, which stay as nodes of the update."""
    edges = [(int(a), int(b), float(g)) for a, b, g in edges]
    for a, b, g in edges:
        if a < 0 or b < 0:
            raise ModelError(f"candidate {key}: negative node id in edge {a}-{b}")
        if not np.isfinite(g) or g <= 0:
            raise ModelError(f"candidate {key}: conductance {g} between {a} and {b} is not positive "
                             f"(a crossing inside an existing edge needs a node from NetGraph.refined)")
    adjacency = {}
    for a, b, g in edges:
        if a != b:
            first, second = adjacency.setdefault(a, {}), adjacency.setdefault(b, {})
            first[b] = first.get(b, 0.0) + g
            second[a] = second.get(a, 0.0) + g

    keep = set(int(node) for node in keep)
    inner = [node for node in adjacency if node >= node_count and node not in keep]
    if len(inner) > SMALL_REDUCTION:
        return sparse_reduction(net, adjacency, node_count, key, keep)

    # new nodes go by star-mesh elimination, fewest neighbours first
    queue = [(len(adjacency[node]), node) for node in inner]
    heapq.heapify(queue)
    while queue:
        degree, node = heapq.heappop(queue)
        if node not in adjacency or degree != len(adjacency[node]):
            continue
        around = adjacency.pop(node)
        for other in around:
            del adjacency[other][node]
        total = sum(around.values())
        items = list(around.items())
        for i, (first, g_first) in enumerate(items):
            for second, g_second in items[i + 1:]:
                g = g_first * g_second / total
                adjacency[first][second] = adjacency[first].get(second, 0.0) + g
                adjacency[second][first] = adjacency[second].get(first, 0.0) + g
        for other in around:
            if other >= node_count and other not in keep:
                heapq.heappush(queue, (len(adjacency[other]), other))

    nodes = np.array(sorted(adjacency), dtype=np.int64)
    where = {int(node): i for i, node in enumerate(nodes)}
    matrix = np.zeros((len(nodes), len(nodes)))
    for a, around in adjacency.items():
        for b, g in around.items():
            matrix[where[a], where[b]] -= g
            matrix[where[a], where[a]] += g
    return Update(net=net, nodes=nodes, matrix=matrix, key=key)


def sparse_reduction(net, adjacency, node_count, key, keep=frozenset()):
    """Schur complement onto the existing nodes on sparse blocks, for candidates with many new nodes,
    where elimination one node at a time in Python is slower."""
    pairs = [(a, b, g) for a, around in adjacency.items() for b, g in around.items() if a < b]
    ends = np.array([(a, b) for a, b, _ in pairs], dtype=np.int64)
    conductance = np.array([g for _, _, g in pairs])
    nodes = np.unique(ends)
    a, b = np.searchsorted(nodes, ends[:, 0]), np.searchsorted(nodes, ends[:, 1])
    size = len(nodes)
    laplacian = sparse.coo_matrix((np.r_[conductance, conductance, -conductance, -conductance],
                                   (np.r_[a, b, a, b], np.r_[a, b, b, a])), shape=(size, size)).tocsr()
    inner = (nodes >= node_count) & ~np.isin(nodes, np.asarray(sorted(keep), dtype=np.int64))
    outer = ~inner
    if not outer.any():
        return Update(net=net, nodes=nodes[:0], matrix=np.zeros((0, 0)), key=key)

    # new nodes with no path to an existing node float and are dropped
    count, labels = csgraph.connected_components(laplacian, directed=False)
    anchored = np.zeros(count, dtype=bool)
    anchored[labels[outer]] = True
    outer_index = np.flatnonzero(outer)
    inner_index = np.flatnonzero(inner & anchored[labels])
    reduced = laplacian[outer_index][:, outer_index].toarray()
    if len(inner_index):
        coupling = laplacian[outer_index][:, inner_index]
        block = laplacian[inner_index][:, inner_index].tocsc()
        solved = sparse_linalg.splu(block).solve(coupling.T.toarray())
        reduced = reduced - np.asarray(coupling @ solved)
    return Update(net=net, nodes=nodes[outer_index], matrix=0.5 * (reduced + reduced.T), key=key)


def sparse_schur(nodes, matrix, inner):
    """Schur complement of a sparse Laplacian block onto the nodes not flagged inner; inner groups with no path to
    an outer node are dropped. The result is dense where it is small."""
    matrix = sparse.csr_matrix(matrix)
    outer = ~inner
    count, labels = csgraph.connected_components(matrix, directed=False)
    anchored = np.zeros(count, dtype=bool)
    anchored[labels[outer]] = True
    outer_index = np.flatnonzero(outer)
    inner_index = np.flatnonzero(inner & anchored[labels])
    reduced = matrix[outer_index][:, outer_index]
    if len(inner_index):
        # only the outer nodes next to an eliminated node take a share of the fill
        coupling = matrix[outer_index][:, inner_index].tocsr()
        touched = np.flatnonzero(np.diff(coupling.indptr) > 0)
        coupling = coupling[touched]
        block = matrix[inner_index][:, inner_index].tocsc()
        solved = sparse_linalg.splu(block).solve(coupling.T.toarray())
        fill = np.asarray(coupling @ solved)
        rows, columns = np.meshgrid(touched, touched, indexing="ij")
        reduced = reduced - sparse.csr_matrix((fill.ravel(), (rows.ravel(), columns.ravel())), shape=reduced.shape)
    reduced = sparse.csr_matrix(0.5 * (reduced + reduced.T))
    reduced.eliminate_zeros()
    if reduced.shape[0] <= DENSE_LIMIT:
        return nodes[outer_index], reduced.toarray()
    return nodes[outer_index], reduced


def signed_update(net, ends_a, ends_b, conductance, node_count, key=None, footprint=None):
    """Update of a list of conductances between nodes, negative where metal is taken away. Node ids at or above
    node_count are new nodes with no load, and are eliminated; nodes whose entries all cancel are left out."""
    ends_a = np.asarray(ends_a, dtype=np.int64)
    ends_b = np.asarray(ends_b, dtype=np.int64)
    conductance = np.asarray(conductance, dtype=float)
    keep = (ends_a != ends_b) & (conductance != 0)
    ends_a, ends_b, conductance = ends_a[keep], ends_b[keep], conductance[keep]
    if not np.all(np.isfinite(conductance)):
        raise ModelError(f"update {key}: a conductance is not finite")
    nodes = np.unique(np.concatenate([ends_a, ends_b]))
    a, b = np.searchsorted(nodes, ends_a), np.searchsorted(nodes, ends_b)
    size = len(nodes)
    if size <= SMALL_UPDATE:
        matrix = np.zeros((size, size))
        np.add.at(matrix, (a, a), conductance)
        np.add.at(matrix, (b, b), conductance)
        np.add.at(matrix, (a, b), -conductance)
        np.add.at(matrix, (b, a), -conductance)
        live = np.flatnonzero(np.any(matrix != 0, axis=1))
        nodes, matrix = nodes[live], matrix[np.ix_(live, live)]
        inner = nodes >= node_count
        if inner.any():
            nodes, matrix = eliminate(nodes, matrix, inner)
        if len(nodes) > DENSE_LIMIT:
            matrix = sparse.csr_matrix(matrix)
        return Update(net=net, nodes=nodes, matrix=matrix, key=key, footprint=footprint)
    matrix = sparse.coo_matrix((np.r_[conductance, conductance, -conductance, -conductance],
                                (np.r_[a, b, a, b], np.r_[a, b, b, a])), shape=(size, size)).tocsr()
    matrix.sum_duplicates()
    matrix.eliminate_zeros()
    live = np.flatnonzero(np.diff(matrix.indptr) > 0)
    nodes, matrix = nodes[live], matrix[live][:, live]
    inner = nodes >= node_count
    if inner.any():
        nodes, matrix = sparse_schur(nodes, matrix, inner)
    elif len(nodes) <= DENSE_LIMIT:
        matrix = matrix.toarray()
    return Update(net=net, nodes=nodes, matrix=matrix, key=key, footprint=footprint)


class NetSolver:
    """G u = i for one supply net, with u the drop from the supply (VDD drop or VSS rise)."""

    def __init__(self, graph, node_current, updates=(), held=None):
        self.graph = graph
        self.updates = list(updates)
        n = node_extent(graph, self.updates)
        self.node_count = n
        node_current = np.concatenate([node_current, np.zeros(n - len(node_current))])
        self.node_current = node_current

        rows = [graph.edge_a, graph.edge_b]
        cols = [graph.edge_b, graph.edge_a]
        values = [graph.edge_g, graph.edge_g]
        for update in self.updates:
            a, b, g = update.edges()
            rows += [a, b]
            cols += [b, a]
            values += [g, g]
        rows = np.concatenate(rows).astype(np.int64)
        cols = np.concatenate(cols).astype(np.int64)
        values = np.concatenate(values).astype(float)
        keep = rows != cols
        rows, cols, values = rows[keep], cols[keep], values[keep]
        adjacency = sparse.csr_matrix((values, (rows, cols)), shape=(n, n))

        laplacian = sparse.diags(np.asarray(adjacency.sum(axis=1)).ravel()) - adjacency

        fixed = np.zeros(n, dtype=bool)
        fixed[graph.feed_node] = True
        if held is not None:
            fixed[np.asarray(held, dtype=np.int64)] = True

        # nodes in a component with no feed float; they are left out when they carry no current
        count, labels = csgraph.connected_components(adjacency, directed=False)
        fed = np.zeros(count, dtype=bool)
        fed[labels[fixed]] = True
        floating = ~fed[labels]
        if np.any(node_current[floating] != 0):
            stranded = int(np.count_nonzero(node_current[floating] != 0))
            raise ModelError(f"{graph.name}: {stranded} loaded nodes have no path to a feed node")
        self.fixed = fixed
        self.floating = floating

        free = ~(fixed | floating)
        self.free_nodes = np.flatnonzero(free)
        self.row = np.full(n, -1, dtype=np.int64)
        self.row[self.free_nodes] = np.arange(len(self.free_nodes))
        self.laplacian = laplacian.tocsr()
        reduced = self.laplacian[self.free_nodes][:, self.free_nodes].tocsc()
        self.reduced = reduced
        if reduced.shape[0]:
            try:
                self.lu = sparse_linalg.splu(reduced, permc_spec="COLAMD", diag_pivot_thresh=0.0,
                                             options=dict(SymmetricMode=True))
            except RuntimeError as error:
                raise ModelError(f"{graph.name}: the grid matrix could not be factored ({error})") from error
        else:
            self.lu = None
        self.drop = self.solve(node_current)
        self.projection_key = None

    def solve(self, rhs):
        """Full-length solution with zero at fixed and floating nodes."""
        rhs = np.asarray(rhs, dtype=float)
        out = np.zeros(rhs.shape)
        if self.lu is not None:
            out[self.free_nodes] = self.lu.solve(np.ascontiguousarray(rhs[self.free_nodes]))
        return out

    def solve_columns(self, nodes):
        """L^-1 e_k for each node (zero columns for fixed or floating nodes)."""
        nodes = np.asarray(nodes, dtype=np.int64)
        out = np.zeros((self.node_count, len(nodes)))
        rows = self.row[nodes]
        live = np.flatnonzero(rows >= 0)
        if self.lu is None or len(live) == 0:
            return out
        reduced = np.zeros((len(self.free_nodes), len(nodes)))
        for start in range(0, len(live), SOLVE_CHUNK):
            part = live[start:start + SOLVE_CHUNK]
            rhs = np.zeros((len(self.free_nodes), len(part)), order="F")
            rhs[rows[part], np.arange(len(part))] = 1.0
            reduced[:, part] = self.lu.solve(rhs)
        out[self.free_nodes] = reduced
        return out

    def active_block(self, update):
        """The part of an update that acts on the free nodes of this system."""
        nodes, matrix = update.nodes, update.matrix
        if len(nodes) == 0:
            return nodes, matrix
        floating = self.floating[nodes]
        if floating.any():
            nodes, matrix = eliminate(nodes, matrix, floating)
        live = self.row[nodes] >= 0
        if sparse.issparse(matrix):
            return nodes[live], matrix[live][:, live]
        return nodes[live], matrix[np.ix_(live, live)]

    def first_order(self, update, adjoint):
        """First-order change of the objective, dPhi = -lambda^T dG u, for a gradient solve lambda."""
        nodes, matrix = self.active_block(update)
        if len(nodes) == 0:
            return 0.0
        return float(-adjoint[nodes] @ (matrix @ self.drop[nodes]))

    def iterated(self, nodes, matrix):
        """Change of the free nodes' drop under a large update, by conjugate gradients preconditioned with the
        factored grid; None where they do not settle within CG_ITERATIONS."""
        size = len(self.free_nodes)
        rows = self.row[nodes]
        block = sparse.coo_matrix(matrix)
        change = sparse.csr_matrix((block.data, (rows[block.row], rows[block.col])), shape=(size, size))
        start = self.drop[self.free_nodes]
        scale = max(float(np.abs(start).max(initial=0.0)), 1e-30)
        x = start.copy()
        residual = -(change @ x)
        z = self.lu.solve(residual)
        direction = z.copy()
        product = float(residual @ z)
        for _ in range(CG_ITERATIONS):
            if float(np.abs(z).max(initial=0.0)) <= CG_TOLERANCE * scale:
                return x - start
            applied = self.reduced @ direction + change @ direction
            curvature = float(direction @ applied)
            if curvature <= 0:
                return None
            step = product / curvature
            x += step * direction
            residual -= step * applied
            z = self.lu.solve(residual)
            following = float(residual @ z)
            direction = z + (following / product) * direction
            product = following
        return None

    def exact_cell_deltas(self, updates, shares):
        """Exact change of shares @ drop for each update taken alone, yielded in order: by the Woodbury identity,
        or by conjugate gradients for an update on more than ITERATED_ABOVE nodes."""
        key = id(shares)
        if self.projection_key != key:
            self.projection = shares[:, self.free_nodes].tocsc()
            self.projection_key = key
        shares_free = self.projection
        blocks = [self.active_block(update) for update in updates]
        large = {}
        for index, (block_nodes, matrix) in enumerate(blocks):
            if len(block_nodes) > ITERATED_ABOVE and self.lu is not None:
                change = self.iterated(block_nodes, matrix)
                if change is not None:
                    large[index] = np.asarray(shares_free @ change).ravel()
                    blocks[index] = (block_nodes[:0], None)
        for index, delta in enumerate(self.woodbury(blocks, shares_free, shares.shape[0])):
            yield large[index] if index in large else delta

    def woodbury(self, blocks, shares_free, count):
        start = 0
        while start < len(blocks):
            stop = start
            width = 0
            while stop < len(blocks) and (width == 0 or width + len(blocks[stop][0]) <= SOLVE_CHUNK):
                width += len(blocks[stop][0])
                stop += 1
            if width:
                rows = self.row[np.concatenate([block[0] for block in blocks[start:stop]])]
                rhs = np.zeros((len(self.free_nodes), width), order="F")
                rhs[rows, np.arange(width)] = 1.0
                solved = self.lu.solve(rhs)
                projected = np.asarray(shares_free @ solved)
            offset = 0
            for index in range(start, stop):
                block_nodes, matrix = blocks[index]
                k = len(block_nodes)
                if k == 0:
                    yield np.zeros(count)
                    continue
                columns = slice(offset, offset + k)
                offset += k
                small = np.eye(k) + matrix @ solved[self.row[block_nodes], columns]
                small = small.toarray() if sparse.issparse(small) else np.asarray(small)
                x = np.linalg.solve(small, matrix @ self.drop[block_nodes])
                yield -(projected[:, columns] @ x)
            start = stop


def node_extent(graph, updates):
    """Node count of a net with its updates: metal chosen in earlier batches adds nodes of its own, numbered
    after the graph's."""
    return max([graph.node_count] + [int(update.nodes.max()) + 1 for update in updates if len(update.nodes)])


@dataclass
class CellDrops:
    """Drops at the load nodes of every instance, averaged over its load shares (volts)."""
    vdd: np.ndarray
    vss: np.ndarray

    @property
    def combined(self):
        return self.vdd + self.vss


def share_matrix(graph, instance_count, node_count=None):
    total = np.bincount(graph.load_inst, weights=graph.load_share, minlength=instance_count)
    scale = np.divide(1.0, total, out=np.zeros_like(total), where=total > 0)
    weights = graph.load_share * scale[graph.load_inst]
    return sparse.csr_matrix((weights, (graph.load_inst, graph.load_node)),
                             shape=(instance_count, node_count or graph.node_count)), total > 0


def node_current(graph, inst_current):
    share = np.bincount(graph.load_inst, weights=graph.load_share, minlength=len(inst_current))
    scale = np.divide(1.0, share, out=np.zeros_like(share), where=share > 0)
    amps = inst_current[graph.load_inst] * graph.load_share * scale[graph.load_inst]
    return np.bincount(graph.load_node, weights=amps, minlength=graph.node_count)


def lookup(snapshot, key):
    arrays = getattr(snapshot, "arrays", None)
    if arrays is not None and key in arrays:
        return np.asarray(arrays[key])
    if hasattr(snapshot, key):
        return np.asarray(getattr(snapshot, key))
    raise ModelError(f"snapshot has no array {key}")


class DropModel:
    """Combined static drop of the standard cells on both supply nets."""

    def __init__(self, power, ground, inst_current, inst_kind, volts, updates=()):
        self.graphs = {"power": power, "ground": ground}
        self.inst_current = np.asarray(inst_current, dtype=float)
        self.inst_kind = np.asarray(inst_kind)
        self.volts = float(volts)
        count = len(self.inst_current)
        if len(self.inst_kind) != count:
            raise ModelError("inst_kind and inst_current differ in length")
        if not np.all(np.isfinite(self.inst_current)) or np.any(self.inst_current < 0):
            raise ModelError("instance currents must be finite and not negative")
        self.cells = np.flatnonzero(self.inst_kind == 0)

        self.updates = list(updates)
        self.solvers = {}
        self.shares = {}
        for net, graph in self.graphs.items():
            graph.validate(count)
            own = [u for u in self.updates if u.net == net]
            shares, present = share_matrix(graph, count, node_extent(graph, own))
            missing = self.cells[~present[self.cells]]
            if len(missing):
                raise ModelError(f"{graph.name}: {len(missing)} standard cells have no load node "
                                 f"(first instance {int(missing[0])})")
            self.shares[net] = shares
            solver = NetSolver(graph, node_current(graph, self.inst_current), own)
            stranded = shares[self.cells][:, solver.floating].nnz
            if stranded:
                raise ModelError(f"{graph.name}: standard cells are attached to nodes with no path to a feed")
            self.solvers[net] = solver
        self.cell_shares = {net: self.shares[net][self.cells] for net in NETS}

    @classmethod
    def from_snapshot(cls, snapshot):
        arrays = getattr(snapshot, "arrays", None)
        if arrays is None:
            arrays = {key: lookup(snapshot, key) for key in
                      [f"{net}_{k}" for net in NETS for k in GRAPH_KEYS]}
        power = NetGraph.from_arrays(arrays, "power")
        ground = NetGraph.from_arrays(arrays, "ground")
        meta = getattr(snapshot, "meta", None) or {}
        volts = meta.get("supply", {}).get("volts") if isinstance(meta, dict) else None
        if volts is None:
            volts = getattr(snapshot, "volts", None)
        if volts is None:
            raise ModelError("snapshot gives no supply voltage")
        return cls(power, ground, lookup(snapshot, "inst_current"), lookup(snapshot, "inst_kind"), volts)

    def extended(self, updates):
        """A new model with these updates added to the grid and refactored."""
        return DropModel(self.graphs["power"], self.graphs["ground"], self.inst_current, self.inst_kind,
                         self.volts, self.updates + list(updates))

    def net_solver(self, net, held=None):
        """A solver of one net of this model with extra nodes held at the supply."""
        graph = self.graphs[net]
        return NetSolver(graph, node_current(graph, self.inst_current),
                         [u for u in self.updates if u.net == net], held)

    def node_drop(self, net):
        return self.solvers[net].drop

    def instance_drops(self):
        return CellDrops(self.shares["power"] @ self.solvers["power"].drop,
                         self.shares["ground"] @ self.solvers["ground"].drop)

    def cell_drops(self):
        """Drops of the standard cells, in the order of self.cells."""
        return CellDrops(self.cell_shares["power"] @ self.solvers["power"].drop,
                         self.cell_shares["ground"] @ self.solvers["ground"].drop)

    def reduce(self, candidate, keep=()):
        """Update of a candidate onto the nodes that it lands on.  Its own new nodes are numbered from its
        base (the graph's node count for metal on the start alone) and are eliminated, apart from keep."""
        net = candidate.net
        if net not in self.graphs:
            raise ModelError(f"candidate {candidate.id}: unknown net {net!r}")
        base = getattr(candidate, "base", None)
        if base is None:
            base = self.graphs[net].node_count
        return reduce_edges(net, candidate.edges, base, key=candidate.id, keep=keep)

    def with_candidates(self, candidates):
        """The model with a set of candidates added, where a candidate may land on the new nodes of another
        of the set (metal chosen in an earlier batch, named in its joins).  The nodes landed on are kept.
        A candidate that nobody lands on may share node numbers with one chosen before it (one taken after
        selection, made against the start), since its own nodes are eliminated."""
        candidates = list(candidates)
        by_id = {candidate.id: candidate for candidate in candidates}
        keep = {candidate.id: set() for candidate in candidates}
        for candidate in candidates:
            for number in getattr(candidate, "joins", ()):
                owner = by_id.get(number)
                if owner is None:
                    raise ModelError(f"candidate {candidate.id} lands on candidate {number}, which is not in the set")
                low, high = owner.base, owner.base + len(owner.new_nodes)
                keep[number].update(int(node) for a, b, _ in candidate.edges for node in (a, b) if low <= node < high)
        return self.extended([self.reduce(candidate, keep=keep[candidate.id]) for candidate in candidates])

    def adjoint(self, cell_weights):
        """Solutions of G lambda = dPhi/du for a weight on each standard cell's combined drop."""
        weights = np.asarray(cell_weights, dtype=float)
        return {net: self.solvers[net].solve(self.cell_shares[net].T @ weights) for net in NETS}

    def first_order(self, update, adjoint):
        return self.solvers[update.net].first_order(update, adjoint[update.net])

    def exact_cell_deltas(self, updates):
        """Exact change of each standard cell's combined drop for each update taken alone."""
        by_net = {net: [i for i, u in enumerate(updates) if u.net == net] for net in NETS}
        out = [None] * len(updates)
        for net, indices in by_net.items():
            solver = self.solvers[net]
            shares = self.cell_shares[net]
            for index, delta in zip(indices, solver.exact_cell_deltas([updates[i] for i in indices], shares)):
                out[index] = delta
        return out

    def drop_breakdown(self, instance, below_metal, below_cut):
        """Split of one instance's combined drop into the part across rails below the tool's layers.

        Tellegen's theorem gives w^T u = sum over edges of g (lambda_a - lambda_b)(u_a - u_b) with
        lambda = G^-1 w, so each edge's term is its share of the drop at the cell."""
        total = 0.0
        below = 0.0
        for net in NETS:
            graph = self.graphs[net]
            solver = self.solvers[net]
            weight = np.asarray(self.shares[net][instance].todense()).ravel()
            adjoint = solver.solve(weight)
            u = solver.drop
            a, b = graph.edge_a, graph.edge_b
            terms = graph.edge_g * (adjoint[a] - adjoint[b]) * (u[a] - u[b])
            rail = ((graph.edge_kind == 0) & (graph.edge_layer < below_metal)) | \
                   ((graph.edge_kind == 1) & (graph.edge_layer < below_cut))
            total += float(terms.sum())
            below += float(terms[rail].sum())
            for update in solver.updates:
                ua, ub, g = update.edges()
                total += float((g * (adjoint[ua] - adjoint[ub]) * (u[ua] - u[ub])).sum())
        return total, below


@dataclass
class Objective:
    """Smooth maximum of the combined drop over a set of cells plus a weighted total excess."""
    cells: np.ndarray
    limit: float
    temperature: float = 1e-3
    excess_weight: float = 1.0

    def value(self, combined):
        c = np.asarray(combined)[self.cells]
        if len(c) == 0:
            return 0.0
        t = self.temperature
        top = c.max()
        smooth = top + t * np.log(np.exp((c - top) / t).sum())
        return float(smooth + self.excess_weight * np.clip(c - self.limit, 0, None).sum())

    def gradient(self, combined):
        combined = np.asarray(combined)
        out = np.zeros(len(combined))
        c = combined[self.cells]
        if len(c) == 0:
            return out
        soft = np.exp((c - c.max()) / self.temperature)
        soft /= soft.sum()
        np.add.at(out, self.cells, soft + self.excess_weight * (c > self.limit))
        return out
