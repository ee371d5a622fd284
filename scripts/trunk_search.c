/* Path search of the trunk drawing (scripts/trunk_draw.py), in C for speed.
 *
 * The same search as Router.route in trunk_draw.py, step for step and with the same order of ties, so that both give
 * the same paths: nodes are (layer, column, row) on the two trunk layers, the lower layer runs along columns and the
 * upper along rows, and a via joins them. Built by make as a shared library and called through ctypes.
 */
#include <stdint.h>
#include <stdlib.h>
#include <string.h>

#define FREE 0

enum { SOURCE = 1, OWN = 2, TARGET = 4 };

static int columns, rows;
static int64_t layer_size;
static int64_t *cost;        /* cost + 1 of each node reached, 0 where not reached */
static int32_t *before;      /* node that a node was reached from, -1 for a source */
static uint8_t *flags;       /* SOURCE, OWN and TARGET marks of the nodes */
static int64_t *touched;     /* nodes whose cost or flags were set, to be cleared after a search */
static int64_t touched_count, touched_size;

typedef struct {
    double total;            /* cost spent plus the weighted estimate */
    int64_t spent;
    int64_t node;
} entry;

static entry *heap;
static int64_t heap_count, heap_size;

static int touch(int64_t node)
{
    if (touched_count == touched_size) {
        int64_t size = touched_size ? 2 * touched_size : 1 << 20;
        int64_t *grown = realloc(touched, size * sizeof *touched);
        if (!grown)
            return -1;
        touched = grown;
        touched_size = size;
    }
    touched[touched_count++] = node;
    return 0;
}

/* Python's heap orders (total, -spent, (layer, column, row)); node numbers follow that tuple order */
static int earlier(const entry *a, const entry *b)
{
    if (a->total != b->total)
        return a->total < b->total;
    if (a->spent != b->spent)
        return a->spent > b->spent;
    return a->node < b->node;
}

static int push(double total, int64_t spent, int64_t node)
{
    if (heap_count == heap_size) {
        int64_t size = heap_size ? 2 * heap_size : 1 << 16;
        entry *grown = realloc(heap, size * sizeof *heap);
        if (!grown)
            return -1;
        heap = grown;
        heap_size = size;
    }
    int64_t at = heap_count++;
    entry item = {total, spent, node};
    while (at > 0) {
        int64_t parent = (at - 1) / 2;
        if (!earlier(&item, &heap[parent]))
            break;
        heap[at] = heap[parent];
        at = parent;
    }
    heap[at] = item;
    return 0;
}

static entry pop(void)
{
    entry top = heap[0];
    entry last = heap[--heap_count];
    int64_t at = 0;
    for (;;) {
        int64_t child = 2 * at + 1;
        if (child >= heap_count)
            break;
        if (child + 1 < heap_count && earlier(&heap[child + 1], &heap[child]))
            child++;
        if (!earlier(&heap[child], &last))
            break;
        heap[at] = heap[child];
        at = child;
    }
    if (heap_count)
        heap[at] = last;
    return top;
}

static inline int64_t node_of(int layer, int column, int row)
{
    return layer * layer_size + (int64_t)column * rows + row;
}

static inline int has(int layer, int column, int row, uint8_t mark)
{
    if (column < 0 || column >= columns || row < 0 || row >= rows)
        return 0;
    return flags[node_of(layer, column, row)] & mark;
}

/* Size the node arrays for a grid; 0 on success */
int trunk_search_init(int grid_columns, int grid_rows)
{
    columns = grid_columns;
    rows = grid_rows;
    layer_size = (int64_t)columns * rows;
    cost = calloc(2 * layer_size, sizeof *cost);
    before = malloc(2 * layer_size * sizeof *before);
    flags = calloc(2 * layer_size, sizeof *flags);
    return cost && before && flags ? 0 : -1;
}

static int mark(const int32_t *nodes, int count, uint8_t bit)
{
    for (int k = 0; k < count; k++) {
        int64_t node = node_of(nodes[3 * k], nodes[3 * k + 1], nodes[3 * k + 2]);
        if (!flags[node] && !cost[node] && touch(node))
            return -1;
        flags[node] |= bit;
    }
    return 0;
}

/* Cheapest path from any source to any target inside the window, as in Router.route. Grids hold each layer's nodes
 * column by column (FREE, taken, or a net's number); nodes are given as (layer, column, row) triples. Writes the path
 * from source to target into path (triples, at most path_size nodes) and returns its length, 0 if there is none, or -1
 * if memory or path room ran out. */
int64_t trunk_search(const int32_t *bottom, const int32_t *top, int32_t owner,
                     const int32_t *sources, int source_count, const int32_t *targets, int target_count,
                     const int32_t *own, int own_count, int x_low, int y_low, int x_high, int y_high,
                     int64_t x0, int64_t x_pitch, int64_t y0, int64_t y_pitch, int64_t via_cost, double greed,
                     int32_t *path, int64_t path_size)
{
    const int32_t *grid[2] = {bottom, top};
    int64_t result = 0;
    touched_count = 0;
    heap_count = 0;
    if (mark(sources, source_count, SOURCE) || mark(targets, target_count, TARGET) || mark(own, own_count, OWN))
        goto fail;

    int64_t *aim_x = malloc((target_count + 1) * sizeof *aim_x);
    int64_t *aim_y = malloc((target_count + 1) * sizeof *aim_y);
    if (!aim_x || !aim_y) {
        free(aim_x);
        free(aim_y);
        goto fail;
    }
    for (int k = 0; k < target_count; k++) {
        aim_x[k] = x0 + targets[3 * k + 1] * x_pitch;
        aim_y[k] = y0 + targets[3 * k + 2] * y_pitch;
    }
#define ESTIMATE(column, row, out) do { \
        int64_t x_ = x0 + (int64_t)(column) * x_pitch, y_ = y0 + (int64_t)(row) * y_pitch, best_ = -1; \
        for (int k_ = 0; k_ < target_count; k_++) { \
            int64_t d_ = llabs(x_ - aim_x[k_]) + llabs(y_ - aim_y[k_]); \
            if (best_ < 0 || d_ < best_) best_ = d_; \
        } \
        out = greed * (double)best_; \
    } while (0)

    for (int k = 0; k < source_count; k++) {
        int64_t node = node_of(sources[3 * k], sources[3 * k + 1], sources[3 * k + 2]);
        double estimate;
        cost[node] = 1;
        before[node] = -1;
        ESTIMATE(sources[3 * k + 1], sources[3 * k + 2], estimate);
        if (push(estimate, 0, node))
            goto fail_aims;
    }
    while (heap_count) {
        entry item = pop();
        int64_t node = item.node;
        if (item.spent > cost[node] - 1)
            continue;
        int layer = node >= layer_size;
        int column = (int)((node - layer * layer_size) / rows);
        int row = (int)((node - layer * layer_size) % rows);
        if (flags[node] & TARGET) {
            int64_t length = 0;
            for (int64_t at = node; at >= 0; at = before[at])
                length++;
            if (length > path_size) {
                result = -1;
                break;
            }
            int64_t index = length;
            for (int64_t at = node; at >= 0; at = before[at]) {
                index--;
                path[3 * index] = at >= layer_size;
                path[3 * index + 1] = (int32_t)((at - (at >= layer_size) * layer_size) / rows);
                path[3 * index + 2] = (int32_t)((at - (at >= layer_size) * layer_size) % rows);
            }
            result = length;
            break;
        }
        /* A path may not change layer twice one pitch apart */
        int64_t back = before[node];
        int jogged = back >= 0 && (back >= layer_size) == layer && before[back] >= 0 && (before[back] >= layer_size) != layer;
        int steps[3][3];
        int64_t prices[3];
        if (layer == 0) {
            int s[3][3] = {{0, column, row - 1}, {0, column, row + 1}, {1, column, row}};
            memcpy(steps, s, sizeof s);
            prices[0] = prices[1] = y_pitch;
        } else {
            int s[3][3] = {{1, column - 1, row}, {1, column + 1, row}, {0, column, row}};
            memcpy(steps, s, sizeof s);
            prices[0] = prices[1] = x_pitch;
        }
        prices[2] = via_cost;
        for (int k = 0; k < 3; k++) {
            int step_layer = steps[k][0], step_column = steps[k][1], step_row = steps[k][2];
            if (jogged && step_layer != layer)
                continue;
            if (!(x_low <= step_column && step_column <= x_high && y_low <= step_row && step_row <= y_high))
                continue;
            int64_t step = node_of(step_layer, step_column, step_row);
            int32_t holder = grid[step_layer][(int64_t)step_column * rows + step_row];
            if (holder != FREE && holder != owner)
                continue;
            if (flags[step] & SOURCE)
                continue;
            int blocked = 0;
            for (int side = -1; side <= 1 && !blocked; side += 2)
                for (int along = -1; along <= 1 && !blocked; along++)
                    blocked = step_layer == 0 ? has(0, step_column + side, step_row + along, OWN)
                                              : has(1, step_column + along, step_row + side, OWN);
            if (blocked)
                continue;
            int64_t end_a, end_b;
            int ok_a, ok_b;
            if (step_layer == 0) {
                ok_a = step_row - 1 >= 0 && has(0, step_column, step_row - 1, SOURCE);
                ok_b = step_row + 1 < rows && has(0, step_column, step_row + 1, SOURCE);
                end_a = node_of(0, step_column, step_row - 1);
                end_b = node_of(0, step_column, step_row + 1);
            } else {
                ok_a = step_column - 1 >= 0 && has(1, step_column - 1, step_row, SOURCE);
                ok_b = step_column + 1 < columns && has(1, step_column + 1, step_row, SOURCE);
                end_a = node_of(1, step_column - 1, step_row);
                end_b = node_of(1, step_column + 1, step_row);
            }
            if ((ok_a && end_a != node) || (ok_b && end_b != node))
                continue;
            int64_t total = item.spent + prices[k];
            if (!cost[step] || total < cost[step] - 1) {
                if (!cost[step] && !flags[step] && touch(step))
                    goto fail_aims;
                cost[step] = total + 1;
                before[step] = (int32_t)node;
                double estimate;
                ESTIMATE(step_column, step_row, estimate);
                if (push(total + estimate, total, step))
                    goto fail_aims;
            }
        }
    }
    free(aim_x);
    free(aim_y);
    goto clear;
fail_aims:
    free(aim_x);
    free(aim_y);
fail:
    result = -1;
clear:
    for (int64_t k = 0; k < touched_count; k++) {
        cost[touched[k]] = 0;
        flags[touched[k]] = 0;
    }
    return result;
}
