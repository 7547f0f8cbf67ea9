// Fault simulation and test generation (PODEM, then SAT for transition targets) on a full-scan model

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <iostream>
#include <memory>
#include <string>
#include <thread>
#include <vector>

using u64 = uint64_t;
using u32 = uint32_t;

enum { PUSH_0 = 32, PUSH_1, PUSH_X, OP_NOT, OP_AND, OP_OR, OP_XOR };
enum { FREE = 0, LOW = 1, HIGH = 2, UNKNOWN = 3 };
enum { CAPTURE = 0, SHIFT = 1 };

// Per-fault results
enum Status { UNDETECTED = 0, DETECTED_SHIFT, DETECTED_RANDOM, DETECTED_DIRECTED, REDUNDANT, BLOCKED_BY_X, ABORTED,
              DETECTED_APPLIED };
enum Flag { TIED_BY_TIE = 1, TIED = 2, UNOBSERVABLE = 4, UNCONTROLLED = 8, NO_EFFECT = 16 };

static const u32 INF = 1u << 28;

struct Cube {
    u32 mask, value;
};

struct Type {
    int inputs = 0;
    std::vector<uint8_t> program;
    std::vector<uint8_t> table;  // 0, 1, or 2 for unknown
    std::vector<Cube> cubes[2];
    std::vector<std::vector<Cube>> sensitize;
};

struct Graph {
    int nodes = 0;
    std::vector<Type> types;
    std::vector<int> type;
    std::vector<uint8_t> value[2];
    std::vector<uint8_t> end, xkind;
    std::vector<int> fanin_start, fanin, fanout_start, fanout;
    std::vector<int> level, order;
    int max_level = 0;
    std::vector<uint8_t> observed[2];
    std::vector<int> free_sources[2];
    std::vector<int> fault_node, fault_value, fault_flags;
    std::vector<int> alias_start, alias_node, alias_value;  // equivalent faults of each collapsed fault
};

static void fail(const std::string& message) {
    std::cerr << "faultsim engine: " << message << std::endl;
    std::exit(2);
}

static inline void evaluate(const Type& type, const u64* h, const u64* l, u64& out_h, u64& out_l) {
    u64 stack_h[32], stack_l[32];
    int top = 0;
    for (uint8_t op : type.program) {
        if (op < 32) {
            stack_h[top] = h[op];
            stack_l[top] = l[op];
            ++top;
            continue;
        }
        switch (op) {
        case PUSH_0: stack_h[top] = 0; stack_l[top] = ~0ull; ++top; break;
        case PUSH_1: stack_h[top] = ~0ull; stack_l[top] = 0; ++top; break;
        case PUSH_X: stack_h[top] = 0; stack_l[top] = 0; ++top; break;
        case OP_NOT: std::swap(stack_h[top - 1], stack_l[top - 1]); break;
        case OP_AND: --top; stack_h[top - 1] &= stack_h[top]; stack_l[top - 1] |= stack_l[top]; break;
        case OP_OR: --top; stack_h[top - 1] |= stack_h[top]; stack_l[top - 1] &= stack_l[top]; break;
        case OP_XOR: {
            --top;
            u64 ah = stack_h[top - 1], al = stack_l[top - 1], bh = stack_h[top], bl = stack_l[top];
            stack_h[top - 1] = (ah & bl) | (al & bh);
            stack_l[top - 1] = (ah & bh) | (al & bl);
            break;
        }
        }
    }
    out_h = stack_h[0];
    out_l = stack_l[0];
}

// Truth table and prime cubes of each type

static std::vector<Cube> primes(int inputs, const std::function<bool(u32)>& on) {
    u32 rows = 1u << inputs;
    std::vector<uint8_t> implicant((size_t)rows * rows, 0);
    for (u32 mask = 0; mask < rows; ++mask) {
        u32 value = 0;
        do {
            bool all = true;
            u32 free = (rows - 1) & ~mask;
            u32 sub = 0;
            do {
                if (!on(value | sub)) { all = false; break; }
                sub = (sub - free) & free;
            } while (sub != 0);
            implicant[(size_t)mask * rows + value] = all;
            value = (value - mask) & mask;
        } while (value != 0);
    }
    std::vector<Cube> result;
    for (u32 mask = 0; mask < rows; ++mask) {
        u32 value = 0;
        do {
            if (implicant[(size_t)mask * rows + value]) {
                bool prime = true;
                for (int bit = 0; bit < inputs && prime; ++bit) {
                    if (mask >> bit & 1) {
                        u32 wider = mask & ~(1u << bit);
                        if (implicant[(size_t)wider * rows + (value & wider)]) prime = false;
                    }
                }
                if (prime) result.push_back({mask, value});
            }
            value = (value - mask) & mask;
        } while (value != 0);
    }
    return result;
}

static void prepare_type(Type& type) {
    if (type.inputs > 10) fail("a cell with more than 10 inputs");
    u32 rows = 1u << type.inputs;
    type.table.assign(rows, 2);
    for (u32 row = 0; row < rows; ++row) {
        u64 h[32], l[32];
        for (int input = 0; input < type.inputs; ++input) {
            h[input] = (row >> input & 1) ? ~0ull : 0;
            l[input] = ~h[input];
        }
        u64 out_h, out_l;
        evaluate(type, h, l, out_h, out_l);
        type.table[row] = (out_h & 1) ? 1 : (out_l & 1) ? 0 : 2;
    }
    for (int v = 0; v < 2; ++v)
        type.cubes[v] = primes(type.inputs, [&](u32 row) { return type.table[row] == v; });
    type.sensitize.resize(type.inputs);
    for (int input = 0; input < type.inputs; ++input) {
        u32 bit = 1u << input;
        type.sensitize[input] = primes(type.inputs, [&](u32 row) {
            uint8_t a = type.table[row & ~bit], b = type.table[row | bit];
            return a != 2 && b != 2 && a != b;
        });
    }
}

// Whether the output of node depends on input slot, with the other inputs at their constants
static bool depends(const Graph& graph, int node, int slot, const std::vector<int8_t>& constant) {
    const Type& type = graph.types[graph.type[node]];
    u32 fixed_mask = 0, fixed_value = 0;
    int start = graph.fanin_start[node];
    for (int k = 0; k < type.inputs; ++k) {
        if (k == slot) continue;
        int8_t c = constant[graph.fanin[start + k]];
        if (c >= 0) {
            fixed_mask |= 1u << k;
            if (c) fixed_value |= 1u << k;
        }
    }
    u32 bit = 1u << slot;
    u32 rows = 1u << type.inputs;
    for (u32 row = 0; row < rows; ++row) {
        if ((row & bit) || (row & fixed_mask) != fixed_value) continue;
        uint8_t a = type.table[row], b = type.table[row | bit];
        if (a != 2 && b != 2 && a != b) return true;
    }
    return false;
}

// Model file

static Graph read_model(const std::string& path) {
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    Graph graph;
    std::string word;
    int version;
    in >> word >> version;
    if (word != "faultsim" || version != 1) fail(path + " is not a model file");
    int count;
    in >> word >> count;
    if (word != "types") fail("expected types");
    graph.types.resize(count);
    for (auto& type : graph.types) {
        int length;
        in >> type.inputs >> length;
        type.program.resize(length);
        int depth = 0, deepest = 0;
        for (auto& op : type.program) {
            int value;
            in >> value;
            op = (uint8_t)value;
            if (op < 32 || op == PUSH_0 || op == PUSH_1 || op == PUSH_X) ++depth;
            else if (op != OP_NOT) --depth;
            deepest = std::max(deepest, depth);
            if (op < 32 && op >= type.inputs) fail("program reads a missing input");
        }
        if (depth != 1 || deepest > 32) fail("malformed program");
        prepare_type(type);
    }
    in >> word >> graph.nodes;
    if (word != "nodes") fail("expected nodes");
    int n = graph.nodes;
    graph.type.assign(n, -1);
    graph.value[0].assign(n, FREE);
    graph.value[1].assign(n, FREE);
    graph.end.assign(n, 0);
    graph.xkind.assign(n, 0);
    graph.fanin_start.assign(n + 1, 0);
    std::vector<std::vector<int>> fanins(n);
    for (int node = 0; node < n; ++node) {
        std::string kind;
        in >> kind;
        if (kind == "s") {
            std::string capture, shift;
            int end, xkind;
            in >> capture >> shift >> end >> xkind;
            auto code = [&](const std::string& text) {
                if (text == "F") return FREE;
                if (text == "0") return LOW;
                if (text == "1") return HIGH;
                if (text == "X") return UNKNOWN;
                fail("bad source value " + text);
                return FREE;
            };
            graph.value[CAPTURE][node] = code(capture);
            graph.value[SHIFT][node] = code(shift);
            graph.end[node] = end;
            graph.xkind[node] = xkind;
        } else if (kind == "g") {
            int type, end, inputs;
            in >> type >> end >> inputs;
            graph.type[node] = type;
            graph.end[node] = end;
            if (type < 0 || type >= (int)graph.types.size() || graph.types[type].inputs != inputs) fail("bad gate");
            fanins[node].resize(inputs);
            for (auto& source : fanins[node]) {
                in >> source;
                if (source < 0 || source >= n) fail("bad fan-in");
            }
        } else {
            fail("bad node kind " + kind);
        }
    }
    for (int node = 0; node < n; ++node) {
        graph.fanin_start[node] = graph.fanin.size();
        graph.fanin.insert(graph.fanin.end(), fanins[node].begin(), fanins[node].end());
    }
    graph.fanin_start[n] = graph.fanin.size();

    graph.observed[0].assign(n, 0);
    graph.observed[1].assign(n, 0);
    in >> word >> count;
    if (word != "observe") fail("expected observe");
    for (int i = 0; i < count; ++i) {
        int node, capture, shift;
        in >> node >> capture >> shift;
        graph.observed[CAPTURE][node] = capture;
        graph.observed[SHIFT][node] = shift;
    }
    in >> word >> count;
    if (word != "faults") fail("expected faults");
    graph.fault_node.resize(count);
    graph.fault_value.resize(count);
    graph.fault_flags.resize(count);
    graph.alias_start.assign(count + 1, 0);
    for (int i = 0; i < count; ++i) {
        int aliases;
        in >> graph.fault_node[i] >> graph.fault_value[i] >> graph.fault_flags[i] >> aliases;
        for (int k = 0; k < aliases; ++k) {
            int node, value;
            in >> node >> value;
            if (node < 0 || node >= n) fail("bad fault node");
            graph.alias_node.push_back(node);
            graph.alias_value.push_back(value);
        }
        graph.alias_start[i + 1] = graph.alias_node.size();
    }
    in >> word;
    if (word != "end") fail("model file ends early");

    // Fan-out and levels
    std::vector<int> outs(n, 0);
    for (int v : graph.fanin) outs[v]++;
    graph.fanout_start.assign(n + 1, 0);
    for (int node = 0; node < n; ++node) graph.fanout_start[node + 1] = graph.fanout_start[node] + outs[node];
    graph.fanout.assign(graph.fanin.size(), 0);
    std::vector<int> fill(graph.fanout_start.begin(), graph.fanout_start.end() - 1);
    for (int node = 0; node < n; ++node)
        for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; ++k)
            graph.fanout[fill[graph.fanin[k]]++] = node;
    std::vector<int> waiting(n);
    graph.level.assign(n, 0);
    std::vector<int> ready;
    for (int node = 0; node < n; ++node) {
        waiting[node] = graph.fanin_start[node + 1] - graph.fanin_start[node];
        if (waiting[node] == 0) ready.push_back(node);
    }
    while (!ready.empty()) {
        int node = ready.back();
        ready.pop_back();
        graph.order.push_back(node);
        for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) {
            int next = graph.fanout[k];
            graph.level[next] = std::max(graph.level[next], graph.level[node] + 1);
            if (--waiting[next] == 0) ready.push_back(next);
        }
    }
    if ((int)graph.order.size() != n) fail("the model has a combinational loop");
    std::stable_sort(graph.order.begin(), graph.order.end(), [&](int a, int b) { return graph.level[a] < graph.level[b]; });
    graph.max_level = graph.level[graph.order.back()];
    for (int mode = 0; mode < 2; ++mode)
        for (int node = 0; node < n; ++node)
            if (graph.type[node] < 0 && graph.value[mode][node] == FREE) graph.free_sources[mode].push_back(node);
    return graph;
}

// Threads

static int thread_count = 4;

static void parallel_for(size_t count, const std::function<void(size_t, int)>& body, size_t chunk = 64) {
    std::atomic<size_t> next(0);
    auto run = [&](int worker) {
        for (;;) {
            size_t start = next.fetch_add(chunk);
            if (start >= count) break;
            size_t stop = std::min(count, start + chunk);
            for (size_t i = start; i < stop; ++i) body(i, worker);
        }
    };
    std::vector<std::thread> threads;
    for (int worker = 1; worker < thread_count; ++worker) threads.emplace_back(run, worker);
    run(0);
    for (auto& thread : threads) thread.join();
}

// Good-machine simulation of 64 patterns

static inline u64 mix(u64 x) {
    x += 0x9e3779b97f4a7c15ull;
    x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
    x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
    return x ^ (x >> 31);
}

struct Frame {
    int mode;
    std::vector<u64> h, l;
};

// One word per free source of the mode, a lane being known where its bit is set
// in high or low. Without words the free sources stay unknown.
static void simulate(const Graph& graph, int mode, const u64* high, const u64* low, Frame& frame) {
    frame.mode = mode;
    frame.h.assign(graph.nodes, 0);
    frame.l.assign(graph.nodes, 0);
    const auto& sources = graph.free_sources[mode];
    if (high) {
        for (size_t i = 0; i < sources.size(); ++i) {
            frame.h[sources[i]] = high[i];
            frame.l[sources[i]] = low ? low[i] : ~high[i];
        }
    }
    for (int node : graph.order) {
        int type = graph.type[node];
        if (type < 0) {
            if (graph.value[mode][node] == LOW) frame.l[node] = ~0ull;
            if (graph.value[mode][node] == HIGH) frame.h[node] = ~0ull;
            continue;
        }
        const Type& t = graph.types[type];
        u64 h[32], l[32];
        int start = graph.fanin_start[node];
        for (int k = 0; k < t.inputs; ++k) {
            h[k] = frame.h[graph.fanin[start + k]];
            l[k] = frame.l[graph.fanin[start + k]];
        }
        evaluate(t, h, l, frame.h[node], frame.l[node]);
    }
}

// Frames or patterns read from a file: one string per free source of the
// mode, with a character (0, 1 or X) for each frame

struct Stimulus {
    int count = 0;
    std::vector<std::string> values;
};

static Stimulus read_stimulus(const Graph& graph, int mode, const std::string& path, const std::string& keyword,
                              const std::string& allowed) {
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    Stimulus stimulus;
    std::string word;
    in >> word >> stimulus.count;
    if (!in || word != keyword || stimulus.count <= 0) fail(path + ": expected '" + keyword + " COUNT'");
    const auto& sources = graph.free_sources[mode];
    std::vector<int> slot(graph.nodes, -1);
    for (size_t i = 0; i < sources.size(); ++i) slot[sources[i]] = i;
    stimulus.values.assign(sources.size(), std::string());
    for (size_t k = 0; k < sources.size(); ++k) {
        int node;
        std::string text;
        if (!(in >> node >> text)) fail(path + ": fewer lines than free sources");
        if (node < 0 || node >= graph.nodes || slot[node] < 0) fail(path + ": node " + std::to_string(node) + " is not a free source");
        if (!stimulus.values[slot[node]].empty()) fail(path + ": node " + std::to_string(node) + " given twice");
        if ((int)text.size() != stimulus.count || text.find_first_not_of(allowed) != std::string::npos)
            fail(path + ": bad values for node " + std::to_string(node));
        stimulus.values[slot[node]] = text;
    }
    in >> word;
    if (word != "end") fail(path + ": expected end");
    return stimulus;
}

static void stimulus_words(const Stimulus& stimulus, int batch, std::vector<u64>& high, std::vector<u64>& low) {
    high.assign(stimulus.values.size(), 0);
    low.assign(stimulus.values.size(), 0);
    int start = batch * 64, stop = std::min(stimulus.count, start + 64);
    for (size_t i = 0; i < stimulus.values.size(); ++i) {
        const std::string& text = stimulus.values[i];
        for (int p = start; p < stop; ++p) {
            if (text[p] == '1') high[i] |= 1ull << (p - start);
            else if (text[p] == '0') low[i] |= 1ull << (p - start);
        }
    }
}

// Single-fault propagation against a good frame

struct Worker {
    std::vector<u64> h, l;
    std::vector<u32> stamp, queued;
    u32 now = 0;
    std::vector<std::vector<int>> bucket;

    void size(const Graph& graph) {
        h.assign(graph.nodes, 0);
        l.assign(graph.nodes, 0);
        stamp.assign(graph.nodes, 0);
        queued.assign(graph.nodes, 0);
        bucket.assign(graph.max_level + 1, {});
    }
};

static u64 propagate(const Graph& graph, const Frame& frame, Worker& w, int site, int forced) {
    u64 fh = forced ? ~0ull : 0, fl = ~fh;
    if (fh == frame.h[site] && fl == frame.l[site]) return 0;
    ++w.now;
    u64 detected = 0;
    int top = graph.level[site];
    const auto& observed = graph.observed[frame.mode];
    auto set = [&](int node, u64 h, u64 l) {
        w.stamp[node] = w.now;
        w.h[node] = h;
        w.l[node] = l;
        if (observed[node]) detected |= (frame.h[node] & l) | (frame.l[node] & h);
        for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) {
            int next = graph.fanout[k];
            if (w.queued[next] != w.now) {
                w.queued[next] = w.now;
                w.bucket[graph.level[next]].push_back(next);
                top = std::max(top, graph.level[next]);
            }
        }
    };
    set(site, fh, fl);
    for (int level = graph.level[site] + 1; level <= top; ++level) {
        auto& nodes = w.bucket[level];
        for (size_t i = 0; i < nodes.size(); ++i) {
            int node = nodes[i];
            const Type& t = graph.types[graph.type[node]];
            u64 h[32], l[32];
            int start = graph.fanin_start[node];
            for (int k = 0; k < t.inputs; ++k) {
                int source = graph.fanin[start + k];
                bool faulty = w.stamp[source] == w.now;
                h[k] = faulty ? w.h[source] : frame.h[source];
                l[k] = faulty ? w.l[source] : frame.l[source];
            }
            u64 out_h, out_l;
            evaluate(t, h, l, out_h, out_l);
            if (out_h != frame.h[node] || out_l != frame.l[node]) set(node, out_h, out_l);
        }
        nodes.clear();
    }
    return detected;
}

// Structural analysis

struct Structure {
    std::vector<int8_t> constant[2], tie_constant;
    std::vector<uint8_t> observable[2], open_observable[2], controllable[2];
    std::vector<uint8_t> reach, xsources;
    std::vector<u32> distance[2], open_distance[2];
    std::vector<u32> cost[2][2][2];  // [mode][unknowns free][value]
};

static std::vector<int8_t> constants(const Graph& graph, int mode, bool ties_only) {
    Frame frame;
    frame.mode = mode;
    frame.h.assign(graph.nodes, 0);
    frame.l.assign(graph.nodes, 0);
    for (int node : graph.order) {
        int type = graph.type[node];
        if (type < 0) {
            if (!ties_only && graph.value[mode][node] == LOW) frame.l[node] = ~0ull;
            if (!ties_only && graph.value[mode][node] == HIGH) frame.h[node] = ~0ull;
            continue;
        }
        const Type& t = graph.types[type];
        u64 h[32], l[32];
        int start = graph.fanin_start[node];
        for (int k = 0; k < t.inputs; ++k) {
            h[k] = frame.h[graph.fanin[start + k]];
            l[k] = frame.l[graph.fanin[start + k]];
        }
        evaluate(t, h, l, frame.h[node], frame.l[node]);
    }
    std::vector<int8_t> result(graph.nodes, -1);
    for (int node = 0; node < graph.nodes; ++node) {
        if (frame.h[node] & 1) result[node] = 1;
        else if (frame.l[node] & 1) result[node] = 0;
    }
    return result;
}

// Observable through gates that the constants leave open. A node that is
// itself constant must be judged with no constants (an all-open vector), since
// a fault on it can move the constants behind it.
static void observability(const Graph& graph, int mode, const std::vector<int8_t>& constant,
                          std::vector<uint8_t>& observable, std::vector<u32>& distance) {
    observable.assign(graph.nodes, 0);
    distance.assign(graph.nodes, INF);
    for (auto it = graph.order.rbegin(); it != graph.order.rend(); ++it) {
        int node = *it;
        if (graph.observed[mode][node]) {
            observable[node] = 1;
            distance[node] = 0;
        }
        for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) {
            int next = graph.fanout[k];
            if (!observable[next] || distance[next] + 1 >= distance[node]) continue;
            int start = graph.fanin_start[next];
            for (int slot = 0; start + slot < graph.fanin_start[next + 1]; ++slot) {
                if (graph.fanin[start + slot] == node && depends(graph, next, slot, constant)) {
                    observable[node] = 1;
                    distance[node] = distance[next] + 1;
                    break;
                }
            }
        }
    }
}

static Structure analyse(const Graph& graph) {
    Structure s;
    int n = graph.nodes;
    s.tie_constant = constants(graph, CAPTURE, true);
    for (int mode = 0; mode < 2; ++mode) {
        s.constant[mode] = constants(graph, mode, false);
        const auto& constant = s.constant[mode];

        observability(graph, mode, constant, s.observable[mode], s.distance[mode]);
        observability(graph, mode, std::vector<int8_t>(n, -1), s.open_observable[mode], s.open_distance[mode]);

        // controllable from a free source through gates that the constants leave open
        auto& controllable = s.controllable[mode];
        controllable.assign(n, 0);
        for (int node : graph.order) {
            if (constant[node] >= 0) continue;
            if (graph.type[node] < 0) {
                controllable[node] = graph.value[mode][node] == FREE;
                continue;
            }
            int start = graph.fanin_start[node];
            int inputs = graph.fanin_start[node + 1] - start;
            for (int slot = 0; slot < inputs && !controllable[node]; ++slot)
                if (controllable[graph.fanin[start + slot]] && depends(graph, node, slot, constant)) controllable[node] = 1;
        }

        // controllability cost, SCOAP-like over prime cubes
        for (int unknowns_free = 0; unknowns_free < 2; ++unknowns_free) {
            auto& cost0 = s.cost[mode][unknowns_free][0];
            auto& cost1 = s.cost[mode][unknowns_free][1];
            cost0.assign(n, INF);
            cost1.assign(n, INF);
            for (int node : graph.order) {
                int type = graph.type[node];
                if (type < 0) {
                    int v = graph.value[mode][node];
                    if (v == FREE || (v == UNKNOWN && unknowns_free)) cost0[node] = cost1[node] = 1;
                    else if (v == LOW) cost0[node] = 0;
                    else if (v == HIGH) cost1[node] = 0;
                    continue;
                }
                const Type& t = graph.types[type];
                int start = graph.fanin_start[node];
                for (int v = 0; v < 2; ++v) {
                    u32 best = INF;
                    for (const Cube& cube : t.cubes[v]) {
                        u32 total = 1;
                        for (int k = 0; k < t.inputs; ++k) {
                            if (!(cube.mask >> k & 1)) continue;
                            int source = graph.fanin[start + k];
                            total += (cube.value >> k & 1) ? s.cost[mode][unknowns_free][1][source]
                                                           : s.cost[mode][unknowns_free][0][source];
                            if (total >= INF) break;
                        }
                        best = std::min(best, total);
                    }
                    (v ? cost1 : cost0)[node] = std::min(best, INF);
                }
            }
        }
    }

    s.reach.assign(n, 0);
    for (auto it = graph.order.rbegin(); it != graph.order.rend(); ++it) {
        int node = *it;
        uint8_t mask = graph.end[node];
        if (graph.observed[0][node] || graph.observed[1][node]) mask |= 1;
        for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) mask |= s.reach[graph.fanout[k]];
        s.reach[node] = mask;
    }
    s.xsources.assign(n, 0);
    for (int node : graph.order) {
        uint8_t mask = graph.xkind[node];
        for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; ++k) mask |= s.xsources[graph.fanin[k]];
        s.xsources[node] = mask;
    }
    return s;
}

// PODEM on one frame, with a good machine in bit 0 and the faulty one in bit 1

struct Podem {
    const Graph& graph;
    const Structure& structure;
    const Frame& base;
    int mode = CAPTURE;
    bool unknowns_free = false;
    int limit = 100;

    std::vector<u64> h, l;
    std::vector<u32> touched_stamp, queued, seen;
    std::vector<int> touched, dlist;
    std::vector<std::vector<int>> bucket;
    u32 now = 1, search = 1;
    int site = -1, forced = 0, observed_d = 0, top = 0;
    int condition = -1, condition_value = 0;  // a node that the test must also set, or -1
    std::vector<int8_t> assigned;

    Podem(const Graph& g, const Structure& s, const Frame& b) : graph(g), structure(s), base(b) {
        h = base.h;
        l = base.l;
        touched_stamp.assign(g.nodes, 0);
        queued.assign(g.nodes, 0);
        seen.assign(g.nodes, 0);
        bucket.assign(g.max_level + 1, {});
        assigned.assign(g.nodes, -1);
    }

    static bool is_d(u64 vh, u64 vl) { return ((vh & 1) && (vl & 2)) || ((vl & 1) && (vh & 2)); }
    int good(int node) const { return (h[node] & 1) ? 1 : (l[node] & 1) ? 0 : -1; }
    int faulty(int node) const { return (h[node] & 2) ? 1 : (l[node] & 2) ? 0 : -1; }
    bool unknown(int node) const { return good(node) < 0 || faulty(node) < 0; }

    void store(int node, u64 vh, u64 vl) {
        vh &= 3;
        vl &= 3;
        if (node == site) {
            vh = (vh & ~2ull) | (forced ? 2 : 0);
            vl = (vl & ~2ull) | (forced ? 0 : 2);
        }
        if (vh == (h[node] & 3) && vl == (l[node] & 3)) return;
        bool was = is_d(h[node], l[node]), is = is_d(vh, vl);
        if (touched_stamp[node] != search) {
            touched_stamp[node] = search;
            touched.push_back(node);
        }
        h[node] = vh;
        l[node] = vl;
        if (graph.observed[mode][node] && was != is) observed_d += is ? 1 : -1;
        if (is && !was) dlist.push_back(node);
        for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) {
            int next = graph.fanout[k];
            if (queued[next] != now) {
                queued[next] = now;
                bucket[graph.level[next]].push_back(next);
                top = std::max(top, graph.level[next]);
            }
        }
    }

    void imply(int from_level) {
        for (int level = from_level; level <= top; ++level) {
            auto& nodes = bucket[level];
            for (size_t i = 0; i < nodes.size(); ++i) {
                int node = nodes[i];
                const Type& t = graph.types[graph.type[node]];
                u64 ih[32], il[32];
                int start = graph.fanin_start[node];
                for (int k = 0; k < t.inputs; ++k) {
                    ih[k] = h[graph.fanin[start + k]];
                    il[k] = l[graph.fanin[start + k]];
                }
                u64 out_h, out_l;
                evaluate(t, ih, il, out_h, out_l);
                store(node, out_h, out_l);
            }
            nodes.clear();
        }
        ++now;
        top = 0;
    }

    void assign(int source, int value) {
        assigned[source] = value;
        u64 vh = value == 1 ? 3 : 0, vl = value == 0 ? 3 : 0;
        ++now;
        top = 0;
        store(source, vh, vl);
        imply(graph.level[source] + 1);
    }

    void restore() {
        for (int node : touched) {
            h[node] = base.h[node];
            l[node] = base.l[node];
        }
        touched.clear();
        dlist.clear();
        observed_d = 0;
        ++search;
    }

    bool is_decision(int node) const {
        if (graph.type[node] >= 0) return false;
        int v = graph.value[mode][node];
        return v == FREE || (v == UNKNOWN && unknowns_free);
    }

    u32 cost(int node, int value) const { return structure.cost[mode][unknowns_free][value][node]; }

    // Any unassigned decision source behind the unknown values of start
    int find_source(const std::vector<int>& start) {
        ++now;
        std::vector<int> stack(start.begin(), start.end());
        size_t visits = 0;
        while (!stack.empty()) {
            int node = stack.back();
            stack.pop_back();
            if (seen[node] == now) continue;
            seen[node] = now;
            if (++visits > 200000) return -2;
            if (!unknown(node)) continue;
            if (graph.type[node] < 0) {
                if (is_decision(node) && assigned[node] < 0) return node;
                continue;
            }
            for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; ++k) stack.push_back(graph.fanin[k]);
        }
        return -1;
    }

    // Objective back to a decision source, or -1 when no cube leads there
    int backtrace(int node, int value, int& source_value) {
        for (int steps = 0; steps < 100000; ++steps) {
            if (graph.type[node] < 0) {
                if (is_decision(node) && assigned[node] < 0) {
                    source_value = value;
                    return node;
                }
                return -1;
            }
            const Type& t = graph.types[graph.type[node]];
            int start = graph.fanin_start[node];
            const Cube* best = nullptr;
            u32 best_cost = INF + 1;
            for (const Cube& cube : t.cubes[value]) {
                u32 total = 0;
                bool consistent = true, open = false;
                for (int k = 0; k < t.inputs && consistent; ++k) {
                    if (!(cube.mask >> k & 1)) continue;
                    int source = graph.fanin[start + k];
                    int want = cube.value >> k & 1;
                    int have = good(source);
                    if (have < 0) {
                        open = true;
                        total += cost(source, want);
                    } else if (have != want) {
                        consistent = false;
                    }
                }
                if (consistent && open && total < best_cost) {
                    best_cost = total;
                    best = &cube;
                }
            }
            if (!best) return -1;
            int next = -1, next_value = 0;
            u32 hardest = 0;
            for (int k = 0; k < t.inputs; ++k) {
                if (!(best->mask >> k & 1)) continue;
                int source = graph.fanin[start + k];
                if (good(source) >= 0) continue;
                int want = best->value >> k & 1;
                u32 c = cost(source, want);
                if (next < 0 || c > hardest) {
                    next = source;
                    next_value = want;
                    hardest = c;
                }
            }
            node = next;
            value = next_value;
        }
        return -1;
    }

    // Next decision (source and value). -1 means this branch cannot detect the
    // fault, -2 that the search gave up.
    int objective(int& value) {
        if (condition >= 0) {
            int have = good(condition);
            if (have >= 0 && have != condition_value) return -1;
            if (have < 0) {
                int source = backtrace(condition, condition_value, value);
                if (source >= 0) return source;
                source = find_source({condition});
                value = 0;
                return source;
            }
        }
        int site_value = good(site);
        if (site_value == forced) return -1;
        if (site_value < 0) {
            int source = backtrace(site, 1 - forced, value);
            if (source >= 0) return source;
            source = find_source({site});
            value = 0;
            return source;
        }

        // D-frontier, nearest to an observed node first
        ++now;
        std::vector<int> frontier;
        size_t keep = 0;
        for (size_t i = 0; i < dlist.size(); ++i) {
            int node = dlist[i];
            if (!is_d(h[node], l[node])) continue;
            dlist[keep++] = node;
            for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) {
                int next = graph.fanout[k];
                if (seen[next] == now) continue;
                seen[next] = now;
                if (unknown(next) && structure.open_distance[mode][next] < INF) frontier.push_back(next);
            }
        }
        dlist.resize(keep);
        if (frontier.empty()) return -1;
        std::stable_sort(frontier.begin(), frontier.end(), [&](int a, int b) {
            return structure.open_distance[mode][a] < structure.open_distance[mode][b];
        });
        for (int gate : frontier) {
            const Type& t = graph.types[graph.type[gate]];
            int start = graph.fanin_start[gate];
            for (int slot = 0; slot < t.inputs; ++slot) {
                int input = graph.fanin[start + slot];
                if (!is_d(h[input], l[input])) continue;
                const Cube* best = nullptr;
                u32 best_cost = INF + 1;
                for (const Cube& cube : t.sensitize[slot]) {
                    u32 total = 0;
                    bool consistent = true, open = false;
                    for (int k = 0; k < t.inputs && consistent; ++k) {
                        if (!(cube.mask >> k & 1)) continue;
                        int source = graph.fanin[start + k];
                        int want = cube.value >> k & 1;
                        int g = good(source), f = faulty(source);
                        if ((g >= 0 && g != want) || (f >= 0 && f != want)) consistent = false;
                        else if (g < 0) {
                            open = true;
                            total += cost(source, want);
                        }
                    }
                    if (consistent && open && total < best_cost) {
                        best_cost = total;
                        best = &cube;
                    }
                }
                if (!best) continue;
                int target = -1, target_value = 0;
                u32 hardest = 0;
                for (int k = 0; k < t.inputs; ++k) {
                    if (!(best->mask >> k & 1)) continue;
                    int source = graph.fanin[start + k];
                    if (good(source) >= 0) continue;
                    int want = best->value >> k & 1;
                    u32 c = cost(source, want);
                    if (target < 0 || c > hardest) {
                        target = source;
                        target_value = want;
                        hardest = c;
                    }
                }
                int source = backtrace(target, target_value, value);
                if (source >= 0) return source;
            }
        }
        value = 0;
        return find_source(frontier);
    }

    struct Decision {
        int source, value;
        bool flipped;
    };

    // 1 test found (cube in assigned), 0 untestable, -1 aborted
    int run(int fault_site, int fault_value, std::vector<std::pair<int, int>>& cube) {
        site = fault_site;
        forced = fault_value;
        ++now;
        top = 0;
        store(site, h[site], l[site]);
        imply(graph.level[site] + 1);
        std::vector<Decision> stack;
        int backtracks = 0, result = 0;
        for (;;) {
            if (observed_d > 0 && (condition < 0 || good(condition) == condition_value)) {
                result = 1;
                break;
            }
            int value = 0;
            int source = objective(value);
            if (source == -2) {
                result = -1;
                break;
            }
            if (source >= 0) {
                stack.push_back({source, value, false});
                assign(source, value);
                continue;
            }
            bool resumed = false;
            while (!stack.empty()) {
                Decision& d = stack.back();
                if (!d.flipped) {
                    d.flipped = true;
                    d.value ^= 1;
                    assign(d.source, d.value);
                    resumed = true;
                    break;
                }
                assigned[d.source] = -1;
                ++now;
                top = 0;
                store(d.source, 0, 0);
                imply(graph.level[d.source] + 1);
                assigned[d.source] = -1;
                stack.pop_back();
            }
            if (!resumed) {
                result = 0;
                break;
            }
            if (++backtracks > limit) {
                result = -1;
                break;
            }
        }
        cube.clear();
        if (result == 1)
            for (const Decision& d : stack) cube.push_back({d.source, d.value});
        for (const Decision& d : stack) assigned[d.source] = -1;
        restore();
        site = -1;
        return result;
    }
};

// CDCL solver for one target's clauses: two watched literals, first-UIP
// learning, activity order with saved phases, Luby restarts. A literal is
// 2 * variable + sign; variable 0 is constant true.

struct Solver {
    struct Watch {
        int clause, blocker;
    };
    std::vector<int> arena;  // per clause: size, then literals
    std::vector<std::vector<Watch>> watches;
    std::vector<int8_t> assigned, phase;
    std::vector<int> level, reason, trail, trail_start, heap, heap_index;
    std::vector<double> activity;
    std::vector<uint8_t> seen;
    std::vector<int> units;
    double increment = 1;
    size_t head = 0;
    bool empty_clause = false;

    int vars() const { return assigned.size(); }

    void reset() {
        arena.clear();
        for (size_t i = 0; i < 2 * assigned.size(); ++i) watches[i].clear();
        assigned.clear();
        phase.clear();
        level.clear();
        reason.clear();
        trail.clear();
        trail_start.clear();
        heap.clear();
        heap_index.clear();
        activity.clear();
        seen.clear();
        units.clear();
        increment = 1;
        head = 0;
        empty_clause = false;
        int t = variable();
        units.push_back(2 * t);
    }

    int variable() {
        int v = assigned.size();
        assigned.push_back(-1);
        phase.push_back(0);
        level.push_back(0);
        reason.push_back(-1);
        activity.push_back(0);
        seen.push_back(0);
        heap_index.push_back(-1);
        if (watches.size() < 2 * assigned.size()) watches.resize(2 * assigned.size());
        return v;
    }

    int value(int literal) const {
        int8_t a = assigned[literal >> 1];
        return a < 0 ? -1 : a ^ (literal & 1);
    }

    void clause(std::initializer_list<int> literals) { clause(std::vector<int>(literals)); }

    void clause(std::vector<int> literals) {
        std::sort(literals.begin(), literals.end());
        literals.erase(std::unique(literals.begin(), literals.end()), literals.end());
        size_t keep = 0;
        for (size_t i = 0; i < literals.size(); ++i) {
            if (i + 1 < literals.size() && literals[i + 1] == (literals[i] ^ 1)) return;
            if (literals[i] == 0) return;
            if (literals[i] == 1) continue;
            literals[keep++] = literals[i];
        }
        literals.resize(keep);
        if (literals.empty()) { empty_clause = true; return; }
        if (literals.size() == 1) { units.push_back(literals[0]); return; }
        attach(literals);
    }

    int attach(const std::vector<int>& literals) {
        int index = arena.size();
        arena.push_back(literals.size());
        arena.insert(arena.end(), literals.begin(), literals.end());
        watches[literals[0]].push_back({index, literals[1]});
        watches[literals[1]].push_back({index, literals[0]});
        return index;
    }

    // Activity heap
    bool above(int a, int b) const { return activity[a] > activity[b] || (activity[a] == activity[b] && a < b); }
    void heap_up(int i) {
        int v = heap[i];
        while (i > 0 && above(v, heap[(i - 1) / 2])) {
            heap[i] = heap[(i - 1) / 2];
            heap_index[heap[i]] = i;
            i = (i - 1) / 2;
        }
        heap[i] = v;
        heap_index[v] = i;
    }
    void heap_down(int i) {
        int v = heap[i], n = heap.size();
        for (;;) {
            int child = 2 * i + 1;
            if (child >= n) break;
            if (child + 1 < n && above(heap[child + 1], heap[child])) ++child;
            if (!above(heap[child], v)) break;
            heap[i] = heap[child];
            heap_index[heap[i]] = i;
            i = child;
        }
        heap[i] = v;
        heap_index[v] = i;
    }
    void heap_insert(int v) {
        if (heap_index[v] >= 0) return;
        heap.push_back(v);
        heap_up(heap.size() - 1);
    }
    int heap_pop() {
        int v = heap[0];
        heap_index[v] = -1;
        int last = heap.back();
        heap.pop_back();
        if (!heap.empty()) {
            heap[0] = last;
            heap_index[last] = 0;
            heap_down(0);
        }
        return v;
    }
    void bump(int v) {
        activity[v] += increment;
        if (activity[v] > 1e100) {
            for (double& a : activity) a *= 1e-100;
            increment *= 1e-100;
        }
        if (heap_index[v] >= 0) heap_up(heap_index[v]);
    }

    void enqueue(int literal, int from) {
        int v = literal >> 1;
        assigned[v] = !(literal & 1);
        level[v] = trail_start.size();
        reason[v] = from;
        trail.push_back(literal);
    }

    int propagate() {
        while (head < trail.size()) {
            int falsified = trail[head++] ^ 1;
            auto& list = watches[falsified];
            size_t i = 0, j = 0;
            int conflict = -1;
            while (i < list.size()) {
                Watch w = list[i++];
                if (value(w.blocker) == 1) { list[j++] = w; continue; }
                int* c = &arena[w.clause];
                int size = c[0];
                int* lits = c + 1;
                if (lits[0] == falsified) std::swap(lits[0], lits[1]);
                int first = lits[0];
                if (first != w.blocker && value(first) == 1) { list[j++] = {w.clause, first}; continue; }
                bool moved = false;
                for (int k = 2; k < size; ++k) {
                    if (value(lits[k]) != 0) {
                        lits[1] = lits[k];
                        lits[k] = falsified;
                        watches[lits[1]].push_back({w.clause, first});
                        moved = true;
                        break;
                    }
                }
                if (moved) continue;
                list[j++] = {w.clause, first};
                if (value(first) == 0) {
                    conflict = w.clause;
                    while (i < list.size()) list[j++] = list[i++];
                } else {
                    enqueue(first, w.clause);
                }
            }
            list.resize(j);
            if (conflict >= 0) {
                head = trail.size();
                return conflict;
            }
        }
        return -1;
    }

    void backtrack(int to) {
        if ((int)trail_start.size() <= to) return;
        for (size_t i = trail.size(); i-- > (size_t)trail_start[to];) {
            int v = trail[i] >> 1;
            phase[v] = assigned[v];
            assigned[v] = -1;
            reason[v] = -1;
            heap_insert(v);
        }
        trail.resize(trail_start[to]);
        trail_start.resize(to);
        head = trail.size();
    }

    static int luby(int i) {
        int size = 1, sequence = 0;
        while (size < i + 1) { ++sequence; size = 2 * size + 1; }
        while (size - 1 != i) { size = (size - 1) >> 1; --sequence; i %= size; }
        return 1 << sequence;
    }

    // 1 satisfiable (model in assigned), 0 unsatisfiable, -1 conflict limit reached
    int solve(long limit) {
        if (empty_clause) return 0;
        for (int literal : units) {
            int v = value(literal);
            if (v == 0) return 0;
            if (v < 0) enqueue(literal, -1);
        }
        if (propagate() >= 0) return 0;
        for (int v = 1; v < vars(); ++v)
            if (assigned[v] < 0) heap_insert(v);
        long conflicts = 0;
        int restarts = 0;
        long next_restart = 100;
        std::vector<int> learnt;
        for (;;) {
            int conflict = propagate();
            if (conflict >= 0) {
                if (trail_start.empty()) return 0;
                if (++conflicts > limit) return -1;
                learnt.assign(1, 0);
                int current = trail_start.size(), count = 0, literal = -1;
                size_t index = trail.size();
                do {
                    int* c = &arena[conflict];
                    for (int k = literal < 0 ? 0 : 1; k < c[0]; ++k) {
                        int q = c[1 + k], v = q >> 1;
                        if (seen[v] || level[v] == 0) continue;
                        seen[v] = 1;
                        bump(v);
                        if (level[v] >= current) ++count;
                        else learnt.push_back(q);
                    }
                    while (!seen[trail[--index] >> 1]) {}
                    literal = trail[index];
                    conflict = reason[literal >> 1];
                    seen[literal >> 1] = 0;
                    --count;
                } while (count > 0);
                learnt[0] = literal ^ 1;
                int back = 0;
                for (size_t k = 1; k < learnt.size(); ++k) {
                    seen[learnt[k] >> 1] = 0;
                    if (level[learnt[k] >> 1] > level[learnt[1] >> 1]) std::swap(learnt[1], learnt[k]);
                }
                if (learnt.size() > 1) back = level[learnt[1] >> 1];
                backtrack(back);
                if (learnt.size() == 1) enqueue(learnt[0], -1);
                else enqueue(learnt[0], attach(learnt));
                increment /= 0.95;
                continue;
            }
            if (conflicts >= next_restart) {
                next_restart = conflicts + 100L * luby(++restarts);
                backtrack(0);
            }
            int next = -1;
            while (!heap.empty()) {
                int v = heap_pop();
                if (assigned[v] < 0) { next = v; break; }
            }
            if (next < 0) return 1;
            trail_start.push_back(trail.size());
            enqueue(2 * next + (phase[next] ? 0 : 1), -1);
        }
    }
};

// Test generation by satisfiability for one target on the expansion: the
// good machine on the target's fan-in, the faulty one on its fan-out, in the
// simulator's three-valued logic with each node a pair of literals (known
// high, known low). An unknown source stays unknown, so a test holds for
// every value it may take, unless the unknowns are made free.

struct SatTarget {
    const Graph& graph;
    const Structure& structure;
    Solver solver;
    long limit = 10000;
    bool unknowns_free = false;
    std::vector<u32> good_stamp, faulty_stamp;
    std::vector<int> good_h, good_l, faulty_h, faulty_l, difference;
    u32 now = 0;
    std::vector<int> cone, needed, stack;

    SatTarget(const Graph& g, const Structure& s) : graph(g), structure(s) {
        good_stamp.assign(g.nodes, 0);
        faulty_stamp.assign(g.nodes, 0);
        good_h.assign(g.nodes, 0);
        good_l.assign(g.nodes, 0);
        faulty_h.assign(g.nodes, 0);
        faulty_l.assign(g.nodes, 0);
        difference.assign(g.nodes, 0);
    }

    int fresh() { return 2 * solver.variable(); }

    int both(int a, int b) {
        if (a == 1 || b == 1 || a == (b ^ 1)) return 1;
        if (a == 0 || a == b) return b;
        if (b == 0) return a;
        int x = fresh();
        solver.clause({x ^ 1, a});
        solver.clause({x ^ 1, b});
        solver.clause({x, a ^ 1, b ^ 1});
        return x;
    }
    int either(int a, int b) { return both(a ^ 1, b ^ 1) ^ 1; }

    void gate(int node, const int* in_h, const int* in_l, int& out_h, int& out_l) {
        const Type& t = graph.types[graph.type[node]];
        int sh[32], sl[32], top = 0;
        for (uint8_t op : t.program) {
            if (op < 32) {
                sh[top] = in_h[op];
                sl[top] = in_l[op];
                ++top;
                continue;
            }
            switch (op) {
            case PUSH_0: sh[top] = 1; sl[top] = 0; ++top; break;
            case PUSH_1: sh[top] = 0; sl[top] = 1; ++top; break;
            case PUSH_X: sh[top] = 1; sl[top] = 1; ++top; break;
            case OP_NOT: std::swap(sh[top - 1], sl[top - 1]); break;
            case OP_AND: --top; sh[top - 1] = both(sh[top - 1], sh[top]); sl[top - 1] = either(sl[top - 1], sl[top]); break;
            case OP_OR: --top; sh[top - 1] = either(sh[top - 1], sh[top]); sl[top - 1] = both(sl[top - 1], sl[top]); break;
            case OP_XOR: {
                --top;
                int ah = sh[top - 1], al = sl[top - 1], bh = sh[top], bl = sl[top];
                sh[top - 1] = either(both(ah, bl), both(al, bh));
                sl[top - 1] = either(both(ah, bh), both(al, bl));
                break;
            }
            }
        }
        out_h = sh[0];
        out_l = sl[0];
        if (out_h > 1 && out_l > 1) solver.clause({out_h ^ 1, out_l ^ 1});
    }

    // Good machine of node and its fan-in, in topological order
    void good(int root) {
        if (good_stamp[root] == now) return;
        stack.assign(1, root);
        while (!stack.empty()) {
            int node = stack.back();
            if (good_stamp[node] == now) { stack.pop_back(); continue; }
            int c = structure.constant[CAPTURE][node];
            bool ready = true;
            if (c < 0 && graph.type[node] >= 0)
                for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; ++k)
                    if (good_stamp[graph.fanin[k]] != now) { ready = false; stack.push_back(graph.fanin[k]); }
            if (!ready) continue;
            stack.pop_back();
            good_stamp[node] = now;
            if (c >= 0) {
                good_h[node] = c ? 0 : 1;
                good_l[node] = c ? 1 : 0;
            } else if (graph.type[node] < 0) {
                int v = graph.value[CAPTURE][node];
                if (v == FREE || (v == UNKNOWN && unknowns_free)) {
                    good_h[node] = fresh();
                    good_l[node] = good_h[node] ^ 1;
                } else {
                    good_h[node] = good_l[node] = 1;
                }
            } else {
                int in_h[32], in_l[32], start = graph.fanin_start[node];
                for (int k = 0; start + k < graph.fanin_start[node + 1]; ++k) {
                    in_h[k] = good_h[graph.fanin[start + k]];
                    in_l[k] = good_l[graph.fanin[start + k]];
                }
                gate(node, in_h, in_l, good_h[node], good_l[node]);
            }
        }
    }

    // 1 test (cube of free sources), 0 none, -1 limit reached. The site takes
    // forced in the faulty machine; condition, when given, must hold in the good one.
    int run(int site, int forced, int condition, int condition_value, std::vector<std::pair<int, int>>& cube) {
        ++now;
        solver.reset();
        cube.clear();

        // Fan-out cone that can still reach the unload
        const auto& reachable = structure.open_observable[CAPTURE];
        cone.clear();
        if (!reachable[site]) return 0;
        faulty_stamp[site] = now;
        cone.push_back(site);
        for (size_t i = 0; i < cone.size(); ++i) {
            int node = cone[i];
            for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) {
                int next = graph.fanout[k];
                if (faulty_stamp[next] == now || !reachable[next]) continue;
                faulty_stamp[next] = now;
                cone.push_back(next);
            }
        }
        std::stable_sort(cone.begin(), cone.end(), [&](int a, int b) { return graph.level[a] < graph.level[b]; });

        // Good machine
        for (int node : cone) {
            good(node);
            for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; ++k) good(graph.fanin[k]);
        }
        if (condition >= 0) {
            good(condition);
            solver.clause({condition_value ? good_h[condition] : good_l[condition]});
        }

        // Faulty machine
        for (int node : cone) {
            if (node == site) {
                faulty_h[node] = forced ? 0 : 1;
                faulty_l[node] = forced ? 1 : 0;
                continue;
            }
            int in_h[32], in_l[32], start = graph.fanin_start[node];
            for (int k = 0; start + k < graph.fanin_start[node + 1]; ++k) {
                int source = graph.fanin[start + k];
                bool faulty = faulty_stamp[source] == now;
                in_h[k] = faulty ? faulty_h[source] : good_h[source];
                in_l[k] = faulty ? faulty_l[source] : good_l[source];
            }
            gate(node, in_h, in_l, faulty_h[node], faulty_l[node]);
        }

        // A difference, known in both machines, runs from the site to a scan cell
        for (int node : cone) {
            int d = fresh();
            difference[node] = d;
            solver.clause({d ^ 1, good_h[node], good_l[node]});
            solver.clause({d ^ 1, faulty_h[node], faulty_l[node]});
            solver.clause({d ^ 1, good_h[node] ^ 1, faulty_h[node] ^ 1});
            solver.clause({d ^ 1, good_l[node] ^ 1, faulty_l[node] ^ 1});
        }
        for (int node : cone) {
            if (graph.observed[CAPTURE][node]) continue;
            std::vector<int> onward{difference[node] ^ 1};
            for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) {
                int next = graph.fanout[k];
                if (faulty_stamp[next] == now) onward.push_back(difference[next]);
            }
            solver.clause(onward);
        }
        solver.clause({difference[site]});

        int result = solver.solve(limit);
        if (result != 1) return result;
        for (int node : graph.free_sources[CAPTURE])
            if (good_stamp[node] == now && structure.constant[CAPTURE][node] < 0)
                cube.push_back({node, solver.value(good_h[node])});
        return 1;
    }
};

// Main

struct Options {
    std::string model, output, shift_frames, apply, write_patterns, transition;
    int random_patterns = 16384;
    int random_run = 4;
    int random_share = 1;
    int backtracks = 100;
    long conflicts = 0;
    bool podem = true;
    int directed_limit = 1 << 30;
    u64 seed = 1;
    bool directed = true;
};

static double seconds_since(std::chrono::steady_clock::time_point start) {
    return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

// Transition faults, launch on capture, on a time-frame expansion of the
// capture (one copy of the logic per pulse)

struct TransitionFault {
    int initial = 0;         // the site's value before the slow transition
    int done = 0;            // detected by an earlier procedure
    int clock = 0;           // a clock pin's slow rise: the pin misses every pulse but the last
    std::vector<int> sites;  // the site's node in each frame
};

struct Expansion {
    int frames = 0;
    std::vector<int> frame_start;  // first node of each frame after the first
    int cap = 0;
    std::vector<std::vector<int>> load;            // per chain and position: the loaded state
    std::vector<std::vector<uint8_t>> polarity;    // per chain and position: scan-in bit to state
    std::vector<int> inputs;
    std::vector<std::vector<int>> state, clock;  // per scan cell and frame: state node and clock pin node
    std::vector<TransitionFault> faults;
};

static Expansion read_expansion(const Graph& graph, const std::string& path) {
    std::ifstream in(path);
    if (!in) fail("cannot open " + path);
    Expansion x;
    std::string word;
    int version = 0, count = 0;
    auto expect = [&](const char* keyword) {
        in >> word;
        if (!in || word != keyword) fail(path + ": expected " + keyword);
    };
    auto node = [&]() {
        int value = -1;
        in >> value;
        if (!in || value < 0 || value >= graph.nodes) fail(path + ": bad node");
        return value;
    };
    expect("transition");
    in >> version;
    if (version != 1) fail(path + " is not a transition file");
    expect("frames");
    in >> x.frames;
    if (x.frames < 2 || x.frames > 8) fail(path + ": 2 to 8 frames");
    for (int k = 1; k < x.frames; ++k) x.frame_start.push_back(node());
    expect("cap");
    in >> x.cap;
    expect("chains");
    in >> count;
    x.load.resize(count);
    x.polarity.resize(count);
    for (int c = 0; c < count; ++c) {
        int length = 0;
        expect("chain");
        in >> length;
        for (int p = 0; p < length; ++p) {
            x.load[c].push_back(node());
            int inverted = 0;
            in >> inverted;
            x.polarity[c].push_back(inverted ? 1 : 0);
        }
    }
    expect("inputs");
    in >> count;
    for (int i = 0; i < count; ++i) x.inputs.push_back(node());
    expect("states");
    in >> count;
    x.state.resize(count);
    x.clock.resize(count);
    for (int i = 0; i < count; ++i)
        for (int k = 0; k < x.frames; ++k) {
            x.state[i].push_back(node());
            x.clock[i].push_back(node());
        }
    expect("faults");
    in >> count;
    x.faults.resize(count);
    for (auto& fault : x.faults) {
        in >> fault.initial >> fault.done >> fault.clock;
        if (fault.clock && fault.initial) fail(path + ": a clock fault must be slow to rise");
        for (int k = 0; k < x.frames; ++k) fault.sites.push_back(node());
    }
    expect("end");
    return x;
}

// Levels that keep every frame above the one before it, so that a site's
// faulty value in one frame is known when its copy in the next is evaluated
static void frame_levels(Graph& graph, const std::vector<int>& starts) {
    std::vector<int> frame_of(graph.nodes, 0);
    for (int node = 0; node < graph.nodes; ++node)
        frame_of[node] = std::upper_bound(starts.begin(), starts.end(), node) - starts.begin();
    int floor = 0;
    for (size_t frame = 0; frame <= starts.size(); ++frame) {
        int highest = floor;
        for (int node : graph.order) {
            if (frame_of[node] != (int)frame) continue;
            int level = floor;
            for (int k = graph.fanin_start[node]; k < graph.fanin_start[node + 1]; ++k)
                level = std::max(level, graph.level[graph.fanin[k]] + 1);
            graph.level[node] = level;
            highest = std::max(highest, level);
        }
        floor = highest + 1;
    }
    std::stable_sort(graph.order.begin(), graph.order.end(), [&](int a, int b) { return graph.level[a] < graph.level[b]; });
    graph.max_level = graph.level[graph.order.back()];
}

// Lanes in which frame k makes the fault's slow transition. A clock node is
// high in a frame when its pulse reaches it, and every pulse is a rise.
static inline u64 launch_lanes(const Frame& frame, const TransitionFault& fault, int k) {
    if (fault.clock) return k + 1 < (int)fault.sites.size() ? frame.h[fault.sites[k]] : 0;
    if (k == 0) return 0;
    int before = fault.sites[k - 1], after = fault.sites[k];
    return fault.initial ? frame.h[before] & frame.l[after] : frame.l[before] & frame.h[after];
}

// Lanes that detect the fault: in each frame that makes the slow transition the
// site keeps its previous value, and the faulty machine runs on from its own state
static u64 propagate_transition(const Graph& graph, const Frame& frame, Worker& w, const TransitionFault& fault) {
    int frames = fault.sites.size();
    u64 mask[8] = {0};
    bool any = false;
    for (int k = 0; k < frames; ++k) {
        mask[k] = launch_lanes(frame, fault, k);
        any |= mask[k] != 0;
    }
    if (!any) return 0;
    ++w.now;
    u64 detected = 0;
    int bottom = graph.max_level + 1, top = 0;
    const auto& observed = graph.observed[CAPTURE];
    auto queue = [&](int node) {
        if (w.queued[node] == w.now) return;
        w.queued[node] = w.now;
        w.bucket[graph.level[node]].push_back(node);
        top = std::max(top, graph.level[node]);
        bottom = std::min(bottom, graph.level[node]);
    };
    for (int k = 0; k < frames; ++k)
        if (mask[k]) queue(fault.sites[k]);
    for (int level = bottom; level <= top; ++level) {
        auto& nodes = w.bucket[level];
        for (size_t i = 0; i < nodes.size(); ++i) {
            int node = nodes[i];
            u64 out_h, out_l;
            if (graph.type[node] < 0) {
                out_h = frame.h[node];
                out_l = frame.l[node];
            } else {
                const Type& t = graph.types[graph.type[node]];
                u64 h[32], l[32];
                int start = graph.fanin_start[node];
                for (int k = 0; k < t.inputs; ++k) {
                    int source = graph.fanin[start + k];
                    bool faulty = w.stamp[source] == w.now;
                    h[k] = faulty ? w.h[source] : frame.h[source];
                    l[k] = faulty ? w.l[source] : frame.l[source];
                }
                evaluate(t, h, l, out_h, out_l);
            }
            for (int k = 0; k < frames; ++k) {
                if (node != fault.sites[k] || !mask[k]) continue;
                u64 bh = 0, bl = ~0ull;
                if (!fault.clock) {
                    int before = fault.sites[k - 1];
                    bool faulty = w.stamp[before] == w.now;
                    bh = faulty ? w.h[before] : frame.h[before];
                    bl = faulty ? w.l[before] : frame.l[before];
                }
                out_h = (out_h & ~mask[k]) | (bh & mask[k]);
                out_l = (out_l & ~mask[k]) | (bl & mask[k]);
            }
            if (out_h == frame.h[node] && out_l == frame.l[node]) continue;
            w.stamp[node] = w.now;
            w.h[node] = out_h;
            w.l[node] = out_l;
            if (observed[node]) detected |= (frame.h[node] & out_l) | (frame.l[node] & out_h);
            for (int k = graph.fanout_start[node]; k < graph.fanout_start[node + 1]; ++k) queue(graph.fanout[k]);
        }
        nodes.clear();
    }
    return detected;
}

// Scan cells whose state a launch pulse changes, per lane, the most over the
// pulses before the last; an unknown state counts as a change
static void launch_toggles(const Expansion& x, const Frame& frame, int* toggles) {
    for (int lane = 0; lane < 64; ++lane) toggles[lane] = 0;
    for (int k = 1; k < x.frames; ++k) {
        int count[64] = {0};
        for (const auto& cell : x.state) {
            int before = cell[k - 1], after = cell[k];
            u64 changed = ~((frame.h[before] & frame.h[after]) | (frame.l[before] & frame.l[after]));
            while (changed) {
                ++count[__builtin_ctzll(changed)];
                changed &= changed - 1;
            }
        }
        for (int lane = 0; lane < 64; ++lane) toggles[lane] = std::max(toggles[lane], count[lane]);
    }
}

static int run_transition(Options& options) {
    auto start = std::chrono::steady_clock::now();
    Graph graph = read_model(options.model);
    Expansion x = read_expansion(graph, options.transition);
    frame_levels(graph, x.frame_start);
    double time_read = seconds_since(start);
    int faults = x.faults.size();
    int frames = x.frames;

    // Free sources: the load of every chain and the held inputs, nothing else
    const auto& sources = graph.free_sources[CAPTURE];
    std::vector<int> slot(graph.nodes, -1);
    for (size_t i = 0; i < sources.size(); ++i) slot[sources[i]] = i;
    size_t listed = x.inputs.size();
    for (auto& chain : x.load) listed += chain.size();
    for (auto& chain : x.load)
        for (int node : chain)
            if (slot[node] < 0) fail("a load node is not a free source");
    for (int node : x.inputs)
        if (slot[node] < 0) fail("an input node is not a free source");
    if (listed != sources.size()) fail("the free sources are not exactly the loads and the inputs");

    // Structure: constants, observability at the unload, and whether a site can move between frames
    auto phase = std::chrono::steady_clock::now();
    Structure structure = analyse(graph);
    const auto& constant = structure.constant[CAPTURE];
    auto reached = [&](const std::vector<int>& seeds) {
        std::vector<uint8_t> mark(graph.nodes, 0);
        for (int node : seeds) mark[node] = 1;
        for (int node : graph.order) {
            if (graph.type[node] < 0 || constant[node] >= 0) continue;
            int begin = graph.fanin_start[node];
            for (int k = 0; begin + k < graph.fanin_start[node + 1] && !mark[node]; ++k)
                if (mark[graph.fanin[begin + k]] && depends(graph, node, k, constant)) mark[node] = 1;
        }
        return mark;
    };
    std::vector<int> load_nodes;
    for (auto& chain : x.load) load_nodes.insert(load_nodes.end(), chain.begin(), chain.end());
    std::vector<uint8_t> from_input = reached(x.inputs), from_state = reached(load_nodes);
    // moved[k]: nodes of frame k that can differ from their copy in frame k - 1,
    // behind the cells that the pulse between the two frames can clock
    std::vector<std::vector<uint8_t>> moved(frames);
    for (int k = 1; k < frames; ++k) {
        std::vector<int> seeds;
        for (size_t i = 0; i < x.state.size(); ++i)
            if (constant[x.clock[i][k - 1]] != 0) seeds.push_back(x.state[i][k]);
        moved[k] = reached(seeds);
    }

    std::vector<int> status(faults, UNDETECTED), first(faults, -1), flags(faults, 0), reach(faults, 0), origins(faults, 0);
    std::vector<uint8_t> launchable(faults * 8, 0);
    std::vector<int> active;
    for (int f = 0; f < faults; ++f) {
        const auto& fault = x.faults[f];
        bool settable = false, moves = false, seen = false;
        for (int k = 0; k + 1 < frames && fault.clock; ++k) {
            int site = fault.sites[k];
            if (constant[site] == 0) continue;
            settable = moves = true;
            bool observable = constant[site] >= 0 ? structure.open_observable[CAPTURE][site]
                                                  : structure.observable[CAPTURE][site];
            if (!observable) continue;
            seen = true;
            launchable[f * 8 + k] = 1;
        }
        for (int k = 1; k < frames && !fault.clock; ++k) {
            int before = fault.sites[k - 1], after = fault.sites[k];
            int cb = constant[before], ca = constant[after];
            if (!((cb < 0 || cb == fault.initial) && (ca < 0 || ca == 1 - fault.initial))) continue;
            settable = true;
            if (!(cb >= 0 && ca >= 0) && !moved[k][after]) continue;
            moves = true;
            bool observable = ca >= 0 ? structure.open_observable[CAPTURE][after] : structure.observable[CAPTURE][after];
            if (!observable) continue;
            seen = true;
            launchable[f * 8 + k] = 1;
        }
        // reach bit 8: seen at an output port through gates that the constants leave open
        for (int k = 0; k < frames; ++k) {
            int site = fault.sites[k];
            reach[f] |= structure.reach[site] & ~8;
            if (constant[site] >= 0 ? structure.open_observable[SHIFT][site] : structure.observable[SHIFT][site])
                reach[f] |= 8;
        }
        int last = fault.sites[frames - 1];
        for (int site : fault.sites)
            origins[f] |= structure.xsources[site] | (from_input[site] ? 8 : 0) | (from_state[site] ? 16 : 0);
        if (!settable) flags[f] = TIED | (structure.tie_constant[last] >= 0 ? TIED_BY_TIE : 0);
        else if (!moves) flags[f] = UNCONTROLLED;
        else if (!seen) flags[f] = UNOBSERVABLE;
        if (!flags[f] && !fault.done) active.push_back(f);
    }
    double time_structure = seconds_since(phase);

    std::vector<Worker> workers(thread_count);
    for (auto& w : workers) w.size(graph);

    auto run_batch = [&](const Frame& frame, int new_status, int pattern_base, u64 lanes) {
        std::vector<u64> found(active.size(), 0);
        parallel_for(active.size(), [&](size_t i, int worker) {
            found[i] = propagate_transition(graph, frame, workers[worker], x.faults[active[i]]) & lanes;
        });
        size_t keep = 0;
        int newly = 0;
        for (size_t i = 0; i < active.size(); ++i) {
            int f = active[i];
            if (found[i]) {
                status[f] = new_status;
                first[f] = pattern_base + __builtin_ctzll(found[i]);
                ++newly;
            } else {
                active[keep++] = f;
            }
        }
        active.resize(keep);
        return newly;
    };

    // Kept patterns: their source words, lanes and launch toggles
    struct Batch {
        std::vector<u64> words;
        int base, lanes;
        u64 applied;
        const char* kind;
    };
    std::vector<Batch> batches;
    std::vector<int> toggles_of;
    int toggles[64];

    // Patterns read from a file replace the pseudo-random and directed ones
    phase = std::chrono::steady_clock::now();
    Frame frame;
    int applied_count = 0;
    if (!options.apply.empty()) {
        Stimulus applied = read_stimulus(graph, CAPTURE, options.apply, "patterns", "01");
        applied_count = applied.count;
        options.random_patterns = 0;
        options.directed = false;
        std::vector<u64> words, lows;
        for (int batch = 0; batch * 64 < applied.count; ++batch) {
            stimulus_words(applied, batch, words, lows);
            simulate(graph, CAPTURE, words.data(), lows.data(), frame);
            launch_toggles(x, frame, toggles);
            int lanes = std::min(64, applied.count - batch * 64);
            for (int lane = 0; lane < lanes; ++lane) toggles_of.push_back(toggles[lane]);
            u64 mask = lanes == 64 ? ~0ull : (1ull << lanes) - 1;
            run_batch(frame, DETECTED_APPLIED, batch * 64, mask);
            batches.push_back({words, batch * 64, lanes, mask, "applied"});
        }
    }
    double time_applied = seconds_since(phase);

    // Pseudo-random loads in runs of equal scan-in bits along each chain.
    // With a share above 1, each block of cells along a chain is random in
    // one load out of the share and holds state 1 otherwise, so that fewer
    // registers change at the launch. State 1 is the quiet one. On release
    // 5.0's netlist, loads with a quarter of the blocks random switch 1,000
    // to 2,200 cells with the rest at 1, and 3,000 to 3,500 with it at 0.
    // The chains run by gate domain, so a block mostly stays in one domain.
    phase = std::chrono::steady_clock::now();
    const size_t share_block = 32;
    int random_used = 0, random_dropped = 0;
    int random_batches = (options.random_patterns + 63) / 64;
    for (int batch = 0; batch < random_batches && !active.empty(); ++batch) {
        std::vector<u64> words(sources.size(), 0);
        u64 counter = options.seed * 0x100000001ull + (u64)batch * 1000003ull;
        for (size_t c = 0; c < x.load.size(); ++c) {
            u64 bits = mix(counter + c * 7919ull);
            u64 chosen = ~0ull;
            for (size_t p = 0; p < x.load[c].size(); ++p) {
                u64 change = ~0ull;
                for (int r = 1; r < options.random_run; r <<= 1) change &= mix(counter ^ (c << 40) ^ (p << 20) ^ (u64)r * 0x5bd1e995ull);
                if (p) bits ^= change;
                if (p % share_block == 0) {
                    chosen = ~0ull;
                    for (int r = 1; r < options.random_share; r <<= 1)
                        chosen &= mix(counter ^ (c << 44) ^ ((p / share_block) << 24) ^ (u64)r * 0x9e3779b97f4a7c15ull);
                }
                words[slot[x.load[c][p]]] = ((x.polarity[c][p] ? ~bits : bits) & chosen) | ~chosen;
            }
        }
        for (size_t i = 0; i < x.inputs.size(); ++i) words[slot[x.inputs[i]]] = mix(counter + (1ull << 50) + i);
        simulate(graph, CAPTURE, words.data(), nullptr, frame);
        launch_toggles(x, frame, toggles);
        u64 lanes = 0;
        for (int lane = 0; lane < 64; ++lane) {
            toggles_of.push_back(toggles[lane]);
            if (toggles[lane] <= x.cap) lanes |= 1ull << lane;
            else ++random_dropped;
        }
        run_batch(frame, DETECTED_RANDOM, batch * 64, lanes);
        batches.push_back({words, batch * 64, 64, lanes, "random"});
        random_used = (batch + 1) * 64;
        if (batch % 32 == 31)
            std::cerr << "random " << random_used << " patterns, " << active.size() << " faults left, "
                      << seconds_since(phase) << " s" << std::endl;
    }
    double time_random = seconds_since(phase);

    // Directed patterns: PODEM on the expansion for the site in one frame,
    // with its copy in the frame before at the initial value
    phase = std::chrono::steady_clock::now();
    int directed_patterns = 0, directed_dropped = 0, targets = 0, proven = 0, aborted = 0, escapes = 0;
    int sat_targets = 0, sat_tests = 0, sat_proven = 0, sat_aborted = 0;
    double sat_time = 0;
    Frame base;
    simulate(graph, CAPTURE, nullptr, nullptr, base);
    for (int node = 0; node < graph.nodes; ++node) {
        base.h[node] &= 3;
        base.l[node] &= 3;
    }
    if (options.directed) {
        std::vector<std::unique_ptr<Podem>> engines;
        std::vector<std::unique_ptr<SatTarget>> solvers;
        for (int t = 0; t < thread_count; ++t) {
            engines.emplace_back(new Podem(graph, structure, base));
            engines.back()->limit = options.backtracks;
            solvers.emplace_back(new SatTarget(graph, structure));
            solvers.back()->limit = options.conflicts;
        }
        std::vector<int> queue(active.begin(), active.end());
        const size_t group = 128;
        size_t position = 0;
        while (position < queue.size() && targets < options.directed_limit) {
            std::vector<int> batch_faults;
            while (position < queue.size() && batch_faults.size() < group && targets < options.directed_limit) {
                int f = queue[position++];
                if (status[f] != UNDETECTED) continue;
                batch_faults.push_back(f);
                ++targets;
            }
            if (batch_faults.empty()) break;
            std::vector<int> outcome(batch_faults.size(), 0), sat_outcome(batch_faults.size(), 0);
            std::vector<double> sat_seconds(batch_faults.size(), 0);
            std::vector<std::vector<std::pair<int, int>>> cubes(batch_faults.size());
            parallel_for(batch_faults.size(), [&](size_t i, int worker) {
                const auto& fault = x.faults[batch_faults[i]];
                Podem& podem = *engines[worker];
                bool gave_up = !options.podem;
                int f = batch_faults[i];
                for (int k = 0; k < frames && outcome[i] != 1 && options.podem; ++k) {
                    if (!launchable[f * 8 + k]) continue;
                    podem.unknowns_free = false;
                    podem.condition = fault.clock ? -1 : fault.sites[k - 1];
                    podem.condition_value = fault.initial;
                    int result = podem.run(fault.sites[k], fault.initial, cubes[i]);
                    if (result == 1) outcome[i] = 1;
                    else if (result < 0) gave_up = true;
                }
                if (outcome[i] != 1) {
                    outcome[i] = gave_up ? -1 : 2;
                    for (int k = 0; k < frames && outcome[i] == 2; ++k) {
                        if (!launchable[f * 8 + k]) continue;
                        std::vector<std::pair<int, int>> unused;
                        podem.unknowns_free = true;
                        podem.condition = fault.clock ? -1 : fault.sites[k - 1];
                        podem.condition_value = fault.initial;
                        if (podem.run(fault.sites[k], fault.initial, unused) != 0) outcome[i] = 3;
                    }
                    podem.unknowns_free = false;
                }
                podem.condition = -1;

                // Targets that PODEM gave up on go to the solver
                if (outcome[i] != -1 || options.conflicts <= 0) return;
                auto started = std::chrono::steady_clock::now();
                // Unknowns freed first: most of these targets are untestable, and one proof then settles them
                SatTarget& sat = *solvers[worker];
                bool found = false, limited = false, blocked = false;
                for (int k = 0; k < frames && !found; ++k) {
                    if (!launchable[f * 8 + k]) continue;
                    int condition = fault.clock ? -1 : fault.sites[k - 1];
                    std::vector<std::pair<int, int>> unused;
                    sat.unknowns_free = true;
                    int freed = sat.run(fault.sites[k], fault.initial, condition, fault.initial, unused);
                    if (freed == 0) continue;
                    sat.unknowns_free = false;
                    int held = sat.run(fault.sites[k], fault.initial, condition, fault.initial, cubes[i]);
                    if (held == 1) found = true;
                    else if (held < 0 || freed < 0) limited = true;
                    else blocked = true;
                }
                outcome[i] = found ? 1 : limited ? -1 : blocked ? 3 : 2;
                sat_outcome[i] = outcome[i];
                sat_seconds[i] = seconds_since(started);
            }, 1);
            for (size_t i = 0; i < batch_faults.size(); ++i) {
                if (!sat_outcome[i]) continue;
                ++sat_targets;
                sat_time += sat_seconds[i];
                if (sat_outcome[i] == 1) ++sat_tests;
                else if (sat_outcome[i] == -1) ++sat_aborted;
                else ++sat_proven;
            }

            std::vector<std::vector<int8_t>> patterns;
            for (size_t i = 0; i < batch_faults.size(); ++i) {
                int f = batch_faults[i];
                if (outcome[i] == 2) { status[f] = REDUNDANT; ++proven; continue; }
                if (outcome[i] == 3) { status[f] = BLOCKED_BY_X; ++proven; continue; }
                if (outcome[i] == -1) { status[f] = ABORTED; continue; }
                int chosen = -1;
                for (size_t p = 0; p < patterns.size() && chosen < 0; ++p) {
                    bool fits = true;
                    for (auto& [source, value] : cubes[i]) {
                        int8_t have = patterns[p][slot[source]];
                        if (have >= 0 && have != value) { fits = false; break; }
                    }
                    if (fits) chosen = p;
                }
                if (chosen < 0) {
                    chosen = patterns.size();
                    patterns.emplace_back(sources.size(), -1);
                }
                for (auto& [source, value] : cubes[i]) patterns[chosen][slot[source]] = value;
            }

            // Adjacent fill: a free scan-in bit repeats the nearest care bit before it on its chain.
            // With a share above 1 the fill repeats the care bit's state instead, state 1 before the
            // first, since repeated scan-in bits alternate the state along the inverting chains.
            for (auto& pattern : patterns) {
                for (size_t c = 0; c < x.load.size(); ++c) {
                    int flip = options.random_share > 1 ? 0 : 1;
                    int last = -1;
                    for (size_t p = 0; p < x.load[c].size() && last < 0; ++p) {
                        int8_t v = pattern[slot[x.load[c][p]]];
                        if (v >= 0) last = v ^ (flip & x.polarity[c][p]);
                    }
                    if (last < 0) last = flip ? 0 : 1;
                    for (size_t p = 0; p < x.load[c].size(); ++p) {
                        int8_t& v = pattern[slot[x.load[c][p]]];
                        if (v >= 0) last = v ^ (flip & x.polarity[c][p]);
                        else v = last ^ (flip & x.polarity[c][p]);
                    }
                }
                for (int node : x.inputs)
                    if (pattern[slot[node]] < 0) pattern[slot[node]] = 0;
            }

            for (size_t offset = 0; offset < patterns.size(); offset += 64) {
                size_t count = std::min<size_t>(64, patterns.size() - offset);
                std::vector<u64> words(sources.size(), 0);
                for (size_t i = 0; i < sources.size(); ++i)
                    for (size_t p = 0; p < count; ++p)
                        if (patterns[offset + p][i] == 1) words[i] |= 1ull << p;
                simulate(graph, CAPTURE, words.data(), nullptr, frame);
                launch_toggles(x, frame, toggles);
                int pattern_base = random_used + directed_patterns + (int)offset;
                u64 lanes = 0;
                for (size_t p = 0; p < count; ++p) {
                    toggles_of.push_back(toggles[p]);
                    if (toggles[p] <= x.cap) lanes |= 1ull << p;
                    else ++directed_dropped;
                }
                std::vector<int> still;
                for (int f : active) if (status[f] == UNDETECTED || status[f] == ABORTED) still.push_back(f);
                active.swap(still);
                run_batch(frame, DETECTED_DIRECTED, pattern_base, lanes);
                batches.push_back({words, pattern_base, (int)count, lanes, "directed"});
            }
            directed_patterns += patterns.size();
            for (size_t i = 0; i < batch_faults.size(); ++i) {
                int f = batch_faults[i];
                if (outcome[i] == 1 && status[f] == UNDETECTED) {
                    status[f] = ABORTED;
                    ++escapes;
                }
            }
            std::cerr << "directed " << targets << " targets of " << queue.size() << ", " << directed_patterns
                      << " patterns, " << seconds_since(phase) << " s" << std::endl;
            std::vector<int> still;
            for (int f : active) if (status[f] == UNDETECTED || status[f] == ABORTED) still.push_back(f);
            active.swap(still);
        }
        for (int f = 0; f < faults; ++f) aborted += status[f] == ABORTED;
    }
    double time_directed = seconds_since(phase);

    // Effective patterns, and the kept ones with their good unload
    int total_patterns = std::max(applied_count, random_used + directed_patterns);
    std::vector<uint8_t> useful(total_patterns + 1, 0);
    for (int f = 0; f < faults; ++f)
        if (first[f] >= 0) useful[first[f]] = 1;
    int random_effective = 0, directed_effective = 0, directed_kept = 0;
    for (int p = 0; p < random_used; ++p) random_effective += useful[p];
    for (int p = random_used; p < total_patterns; ++p) directed_effective += useful[p];
    if (!options.write_patterns.empty()) {
        std::ofstream out(options.write_patterns);
        if (!out) fail("cannot write " + options.write_patterns);
        std::vector<int> observed_nodes;
        for (int node = 0; node < graph.nodes; ++node)
            if (graph.observed[CAPTURE][node]) observed_nodes.push_back(node);
        out << "sources " << sources.size();
        for (int node : sources) out << " " << node;
        out << "\nobserved " << observed_nodes.size();
        for (int node : observed_nodes) out << " " << node;
        out << "\n";
        for (const Batch& batch : batches) {
            bool directed = batch.kind[0] != 'r';
            u64 keep = 0;
            for (int lane = 0; lane < batch.lanes; ++lane)
                if ((batch.applied >> lane & 1) && (directed || useful[batch.base + lane])) keep |= 1ull << lane;
            if (!keep) continue;
            simulate(graph, CAPTURE, batch.words.data(), nullptr, frame);
            for (int lane = 0; lane < batch.lanes; ++lane) {
                if (!(keep >> lane & 1)) continue;
                directed_kept += directed;
                std::string in(sources.size(), '0'), response(observed_nodes.size(), 'X');
                for (size_t i = 0; i < sources.size(); ++i)
                    if (batch.words[i] >> lane & 1) in[i] = '1';
                for (size_t i = 0; i < observed_nodes.size(); ++i) {
                    int node = observed_nodes[i];
                    if (frame.h[node] >> lane & 1) response[i] = '1';
                    else if (frame.l[node] >> lane & 1) response[i] = '0';
                }
                out << "pattern " << batch.base + lane << " " << batch.kind << (useful[batch.base + lane] ? " first" : " none")
                    << " " << toggles_of[batch.base + lane] << "\nin " << in << "\nout " << response << "\n";
            }
        }
        out << "end\n";
        if (!out) fail("cannot write " + options.write_patterns);
    }

    std::ofstream out(options.output);
    if (!out) fail("cannot write " + options.output);
    int highest = 0;
    for (int value : toggles_of) highest = std::max(highest, value);
    out << "stat nodes " << graph.nodes << "\n";
    out << "stat frames " << frames << "\n";
    out << "stat faults " << faults << "\n";
    out << "stat threads " << thread_count << "\n";
    out << "stat seed " << options.seed << "\n";
    out << "stat random_run " << options.random_run << "\n";
    out << "stat random_share " << options.random_share << "\n";
    out << "stat cap " << x.cap << "\n";
    out << "stat applied_patterns " << applied_count << "\n";
    out << "stat random_patterns " << random_used << "\n";
    out << "stat random_dropped " << random_dropped << "\n";
    out << "stat random_effective " << random_effective << "\n";
    out << "stat directed_targets " << targets << "\n";
    out << "stat directed_patterns " << directed_patterns << "\n";
    out << "stat directed_dropped " << directed_dropped << "\n";
    out << "stat directed_kept " << directed_kept << "\n";
    out << "stat directed_effective " << directed_effective << "\n";
    out << "stat directed_proven " << proven << "\n";
    out << "stat directed_aborted " << aborted << "\n";
    out << "stat directed_escapes " << escapes << "\n";
    out << "stat backtrack_limit " << options.backtracks << "\n";
    out << "stat podem " << (options.podem ? 1 : 0) << "\n";
    out << "stat sat_conflict_limit " << options.conflicts << "\n";
    out << "stat sat_targets " << sat_targets << "\n";
    out << "stat sat_tests " << sat_tests << "\n";
    out << "stat sat_proven " << sat_proven << "\n";
    out << "stat sat_aborted " << sat_aborted << "\n";
    out << "stat toggles_applied_max " << highest << "\n";
    out << "stat time_read " << time_read << "\n";
    out << "stat time_structure " << time_structure << "\n";
    out << "stat time_applied " << time_applied << "\n";
    out << "stat time_random " << time_random << "\n";
    out << "stat time_directed " << time_directed << "\n";
    out << "stat time_sat_threads " << sat_time << "\n";
    for (int f = 0; f < faults; ++f)
        out << "fault " << status[f] << " " << first[f] << " " << flags[f] << " " << reach[f] << " " << origins[f] << "\n";
    out << "end\n";
    return 0;
}

int main(int argc, char** argv) {
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        auto next = [&]() -> std::string {
            if (i + 1 >= argc) fail("missing value after " + arg);
            return argv[++i];
        };
        if (arg == "--threads") thread_count = std::max(1, std::stoi(next()));
        else if (arg == "--shift-frames") options.shift_frames = next();
        else if (arg == "--apply") options.apply = next();
        else if (arg == "--write-patterns") options.write_patterns = next();
        else if (arg == "--random") options.random_patterns = std::stoi(next());
        else if (arg == "--backtracks") options.backtracks = std::stoi(next());
        else if (arg == "--sat-conflicts") options.conflicts = std::stol(next());
        else if (arg == "--sat-only") options.podem = false;
        else if (arg == "--directed-limit") options.directed_limit = std::stoi(next());
        else if (arg == "--no-directed") options.directed = false;
        else if (arg == "--seed") options.seed = std::stoull(next());
        else if (arg == "--transition") options.transition = next();
        else if (arg == "--random-run") options.random_run = std::max(2, std::stoi(next()));
        else if (arg == "--random-share") options.random_share = std::max(1, std::stoi(next()));
        else if (options.model.empty()) options.model = arg;
        else if (options.output.empty()) options.output = arg;
        else fail("unexpected argument " + arg);
    }
    if (options.model.empty() || options.output.empty()) fail("usage: engine MODEL OUTPUT [options]");
    if (!options.transition.empty()) return run_transition(options);
    if (options.shift_frames.empty()) fail("no --shift-frames");

    auto start = std::chrono::steady_clock::now();
    Graph graph = read_model(options.model);
    double time_read = seconds_since(start);
    int faults = graph.fault_node.size();
    std::vector<int> status(faults, UNDETECTED), first(faults, -1), flags(faults, 0), candidate(faults, 0);

    // Structure
    auto phase = std::chrono::steady_clock::now();
    Structure structure = analyse(graph);
    // Reason per mode (1 tied, 2 unobservable, 3 never set, 0 none) of one node and value
    auto reasons = [&](int node, int value, int reason[2]) {
        for (int mode = 0; mode < 2; ++mode) {
            int constant = structure.constant[mode][node];
            if (constant == value) reason[mode] = 1;
            else if (constant >= 0 ? !structure.open_observable[mode][node] : !structure.observable[mode][node]) reason[mode] = 2;
            else if (constant < 0 && !structure.controllable[mode][node]) reason[mode] = 3;
            else reason[mode] = 0;
        }
    };
    for (int f = 0; f < faults; ++f) {
        int node = graph.fault_node[f], value = graph.fault_value[f];
        int reason[2];
        reasons(node, value, reason);
        for (int mode = 0; mode < 2; ++mode)
            if (!reason[mode]) candidate[f] |= 1 << mode;
        // an equivalent fault that the structure rules out settles the whole class
        for (int k = graph.alias_start[f]; k < graph.alias_start[f + 1] && (!reason[0] || !reason[1]); ++k) {
            int other[2];
            reasons(graph.alias_node[k], graph.alias_value[k], other);
            if (other[0] && other[1]) {
                reason[0] = other[0];
                reason[1] = other[1];
                node = graph.alias_node[k];
                value = graph.alias_value[k];
                candidate[f] = 0;
            }
        }
        int flag = graph.fault_flags[f] & NO_EFFECT;
        if (flag) candidate[f] = 0;
        if (structure.tie_constant[node] == value) flag |= TIED_BY_TIE;
        if (reason[CAPTURE] && reason[SHIFT]) {
            int main_reason = reason[CAPTURE] != 1 ? reason[CAPTURE] : reason[SHIFT];
            flag |= main_reason == 1 ? TIED : main_reason == 2 ? UNOBSERVABLE : UNCONTROLLED;
        }
        flags[f] = flag | structure.reach[node] << 8 | structure.xsources[node] << 12;
    }
    double time_structure = seconds_since(phase);

    std::vector<Worker> workers(thread_count);
    for (auto& w : workers) w.size(graph);
    std::vector<int> active;
    for (int f = 0; f < faults; ++f)
        if (!(flags[f] & (TIED | UNOBSERVABLE | UNCONTROLLED | NO_EFFECT))) active.push_back(f);

    auto run_batch = [&](const Frame& frame, int new_status, int pattern_base, u64 lanes) {
        std::vector<u64> found(active.size(), 0);
        parallel_for(active.size(), [&](size_t i, int worker) {
            int f = active[i];
            found[i] = propagate(graph, frame, workers[worker], graph.fault_node[f], graph.fault_value[f]) & lanes;
        });
        size_t keep = 0;
        int newly = 0;
        for (size_t i = 0; i < active.size(); ++i) {
            int f = active[i];
            if (found[i]) {
                status[f] = new_status;
                first[f] = pattern_base < 0 ? -1 : pattern_base + __builtin_ctzll(found[i]);
                ++newly;
            } else {
                active[keep++] = f;
            }
        }
        active.resize(keep);
        return newly;
    };

    // Shift frames of the chain test, as the pattern file applies them
    phase = std::chrono::steady_clock::now();
    Frame frame;
    std::vector<u64> words, lows;
    Stimulus shift = read_stimulus(graph, SHIFT, options.shift_frames, "frames", "01X");
    for (int batch = 0; batch * 64 < shift.count; ++batch) {
        stimulus_words(shift, batch, words, lows);
        simulate(graph, SHIFT, words.data(), lows.data(), frame);
        int lanes = std::min(64, shift.count - batch * 64);
        run_batch(frame, DETECTED_SHIFT, -1, lanes == 64 ? ~0ull : (1ull << lanes) - 1);
    }
    double time_shift = seconds_since(phase);

    // Capture patterns: pseudo-random, or those of a pattern file
    phase = std::chrono::steady_clock::now();
    const auto& capture_sources = graph.free_sources[CAPTURE];
    auto random_words = [&](int batch) {
        std::vector<u64> result(capture_sources.size());
        for (size_t i = 0; i < capture_sources.size(); ++i) result[i] = mix(options.seed * 0x100000001ull + (u64)batch * 1000003ull + i);
        return result;
    };
    Stimulus applied;
    int random_used = 0;
    if (!options.apply.empty()) {
        applied = read_stimulus(graph, CAPTURE, options.apply, "patterns", "01");
        options.directed = false;
        for (int batch = 0; batch * 64 < applied.count && !active.empty(); ++batch) {
            stimulus_words(applied, batch, words, lows);
            simulate(graph, CAPTURE, words.data(), lows.data(), frame);
            int lanes = std::min(64, applied.count - batch * 64);
            run_batch(frame, DETECTED_APPLIED, batch * 64, lanes == 64 ? ~0ull : (1ull << lanes) - 1);
        }
    } else {
        int random_batches = (options.random_patterns + 63) / 64;
        for (int batch = 0; batch < random_batches && !active.empty(); ++batch) {
            words = random_words(batch);
            simulate(graph, CAPTURE, words.data(), nullptr, frame);
            run_batch(frame, DETECTED_RANDOM, batch * 64, ~0ull);
            random_used = (batch + 1) * 64;
        }
    }
    double time_random = seconds_since(phase);

    // Directed patterns from PODEM
    phase = std::chrono::steady_clock::now();
    int directed_patterns = 0, targets = 0, proven = 0, aborted = 0, escapes = 0;
    std::vector<std::vector<u64>> directed_words;
    std::vector<size_t> directed_counts;
    Frame base[2];
    simulate(graph, CAPTURE, nullptr, nullptr, base[CAPTURE]);
    simulate(graph, SHIFT, nullptr, nullptr, base[SHIFT]);
    for (int mode = 0; mode < 2; ++mode)
        for (int node = 0; node < graph.nodes; ++node) {
            base[mode].h[node] = base[mode].h[node] & 3;
            base[mode].l[node] = base[mode].l[node] & 3;
        }
    if (options.directed) {
        std::vector<std::unique_ptr<Podem>> engines[2];
        for (int mode = 0; mode < 2; ++mode)
            for (int t = 0; t < thread_count; ++t) {
                engines[mode].emplace_back(new Podem(graph, structure, base[mode]));
                engines[mode].back()->mode = mode;
                engines[mode].back()->limit = options.backtracks;
            }
        std::vector<int> queue(active.begin(), active.end());
        std::vector<uint8_t> tried(faults, 0);
        const size_t group = 128;
        size_t position = 0;
        const auto& sources = capture_sources;
        std::vector<int> source_index(graph.nodes, -1);
        for (size_t i = 0; i < sources.size(); ++i) source_index[sources[i]] = i;
        while (position < queue.size() && targets < options.directed_limit) {
            std::vector<int> batch_faults;
            while (position < queue.size() && batch_faults.size() < group && targets < options.directed_limit) {
                int f = queue[position++];
                if (status[f] != UNDETECTED) continue;
                batch_faults.push_back(f);
                ++targets;
            }
            if (batch_faults.empty()) break;
            std::vector<int> outcome(batch_faults.size(), 0);
            std::vector<std::vector<std::pair<int, int>>> cubes(batch_faults.size());
            parallel_for(batch_faults.size(), [&](size_t i, int worker) {
                int f = batch_faults[i];
                int node = graph.fault_node[f], value = graph.fault_value[f];
                Podem& capture = *engines[CAPTURE][worker];
                capture.unknowns_free = false;
                int result = capture.run(node, value, cubes[i]);
                if (result == 0 && (candidate[f] & 1 << SHIFT)) {
                    std::vector<std::pair<int, int>> unused;
                    Podem& shift = *engines[SHIFT][worker];
                    shift.unknowns_free = false;
                    if (shift.run(node, value, unused) != 0) result = -1;
                }
                if (result == 0) {
                    std::vector<std::pair<int, int>> unused;
                    capture.unknowns_free = true;
                    int free_result = capture.run(node, value, unused);
                    capture.unknowns_free = false;
                    outcome[i] = free_result == 0 ? 2 : 3;
                } else {
                    outcome[i] = result == 1 ? 1 : -1;
                }
            });

            // merge compatible cubes into patterns
            std::vector<std::vector<int8_t>> patterns;
            std::vector<int> pattern_of(batch_faults.size(), -1);
            for (size_t i = 0; i < batch_faults.size(); ++i) {
                int f = batch_faults[i];
                if (outcome[i] == 2) { status[f] = REDUNDANT; ++proven; continue; }
                if (outcome[i] == 3) { status[f] = BLOCKED_BY_X; ++proven; continue; }
                if (outcome[i] == -1) { status[f] = ABORTED; ++aborted; continue; }
                for (size_t p = 0; p < patterns.size() && pattern_of[i] < 0; ++p) {
                    bool fits = true;
                    for (auto& [source, value] : cubes[i]) {
                        int8_t have = patterns[p][source_index[source]];
                        if (have >= 0 && have != value) { fits = false; break; }
                    }
                    if (fits) pattern_of[i] = p;
                }
                if (pattern_of[i] < 0) {
                    pattern_of[i] = patterns.size();
                    patterns.emplace_back(sources.size(), -1);
                }
                for (auto& [source, value] : cubes[i]) patterns[pattern_of[i]][source_index[source]] = value;
            }

            for (size_t offset = 0; offset < patterns.size(); offset += 64) {
                size_t count = std::min<size_t>(64, patterns.size() - offset);
                words.assign(sources.size(), 0);
                for (size_t i = 0; i < sources.size(); ++i) {
                    u64 fill = mix(options.seed * 0x100000001ull + (u64)(directed_patterns + offset) * 7919ull + i + (1ull << 61));
                    u64 word = 0;
                    for (size_t p = 0; p < 64; ++p) {
                        int8_t v = p < count ? patterns[offset + p][i] : -1;
                        u64 bit = v >= 0 ? (u64)v : (fill >> p & 1);
                        word |= bit << p;
                    }
                    words[i] = word;
                }
                simulate(graph, CAPTURE, words.data(), nullptr, frame);
                directed_words.push_back(words);
                directed_counts.push_back(count);
                int pattern_base = random_used + directed_patterns + (int)offset;
                // An aborted fault stays in the simulation, since a later pattern may still detect it
                std::vector<int> still;
                for (int f : active) if (status[f] == UNDETECTED || status[f] == ABORTED) still.push_back(f);
                active.swap(still);
                run_batch(frame, DETECTED_DIRECTED, pattern_base, count == 64 ? ~0ull : (1ull << count) - 1);
            }
            directed_patterns += patterns.size();
            for (size_t i = 0; i < batch_faults.size(); ++i) {
                int f = batch_faults[i];
                if (outcome[i] == 1 && status[f] == UNDETECTED) {
                    status[f] = ABORTED;
                    ++escapes;
                }
            }
            std::cerr << "directed " << targets << " targets of " << queue.size() << ", " << directed_patterns
                      << " patterns, " << seconds_since(phase) << " s" << std::endl;
            std::vector<int> still;
            for (int f : active) if (status[f] == UNDETECTED || status[f] == ABORTED) still.push_back(f);
            active.swap(still);
        }
        aborted = 0;
        for (int f = 0; f < faults; ++f) aborted += status[f] == ABORTED;
    }
    double time_directed = seconds_since(phase);

    // Effective patterns: those that first detect a fault
    int applied_count = options.apply.empty() ? 0 : applied.count;
    std::vector<uint8_t> useful(random_used + directed_patterns + applied_count + 1, 0);
    for (int f = 0; f < faults; ++f)
        if (first[f] >= 0) useful[first[f]] = 1;
    int random_effective = 0, directed_effective = 0, applied_effective = 0;
    if (applied_count) {
        for (int p = 0; p < applied_count; ++p) applied_effective += useful[p];
    } else {
        for (int p = 0; p < random_used; ++p) random_effective += useful[p];
        for (int p = random_used; p < random_used + directed_patterns; ++p) directed_effective += useful[p];
    }

    // Patterns to keep with their good responses: the pseudo-random ones that
    // detect a fault first and every directed one, or every applied one
    if (!options.write_patterns.empty()) {
        std::ofstream out(options.write_patterns);
        if (!out) fail("cannot write " + options.write_patterns);
        std::vector<int> observed_nodes;
        for (int node = 0; node < graph.nodes; ++node)
            if (graph.observed[CAPTURE][node]) observed_nodes.push_back(node);
        out << "sources " << capture_sources.size();
        for (int node : capture_sources) out << " " << node;
        out << "\nobserved " << observed_nodes.size();
        for (int node : observed_nodes) out << " " << node;
        out << "\n";
        auto write_batch = [&](const std::vector<u64>& high, const std::vector<u64>* low, int base, int lanes,
                               const char* kind, bool keep_all) {
            bool any = keep_all;
            for (int lane = 0; lane < lanes && !any; ++lane) any = useful[base + lane];
            if (!any) return;
            simulate(graph, CAPTURE, high.data(), low ? low->data() : nullptr, frame);
            for (int lane = 0; lane < lanes; ++lane) {
                if (!keep_all && !useful[base + lane]) continue;
                std::string in(capture_sources.size(), '0'), response(observed_nodes.size(), 'X');
                for (size_t i = 0; i < capture_sources.size(); ++i)
                    if (high[i] >> lane & 1) in[i] = '1';
                for (size_t i = 0; i < observed_nodes.size(); ++i) {
                    int node = observed_nodes[i];
                    if (frame.h[node] >> lane & 1) response[i] = '1';
                    else if (frame.l[node] >> lane & 1) response[i] = '0';
                }
                out << "pattern " << base + lane << " " << kind << (useful[base + lane] ? " first" : " none") << "\n"
                    << "in " << in << "\nout " << response << "\n";
            }
        };
        if (applied_count) {
            for (int batch = 0; batch * 64 < applied_count; ++batch) {
                stimulus_words(applied, batch, words, lows);
                write_batch(words, &lows, batch * 64, std::min(64, applied_count - batch * 64), "applied", true);
            }
        } else {
            for (int batch = 0; batch * 64 < random_used; ++batch)
                write_batch(random_words(batch), nullptr, batch * 64, 64, "random", false);
            int base = random_used;
            for (size_t k = 0; k < directed_words.size(); ++k) {
                write_batch(directed_words[k], nullptr, base, (int)directed_counts[k], "directed", true);
                base += directed_counts[k];
            }
        }
        out << "end\n";
        if (!out) fail("cannot write " + options.write_patterns);
    }

    std::ofstream out(options.output);
    if (!out) fail("cannot write " + options.output);
    out << "stat nodes " << graph.nodes << "\n";
    out << "stat faults " << faults << "\n";
    out << "stat threads " << thread_count << "\n";
    out << "stat seed " << options.seed << "\n";
    out << "stat shift_frames " << shift.count << "\n";
    out << "stat applied_patterns " << applied_count << "\n";
    out << "stat random_patterns " << random_used << "\n";
    out << "stat random_effective " << random_effective << "\n";
    out << "stat applied_patterns " << applied_count << "\n";
    out << "stat applied_effective " << applied_effective << "\n";
    out << "stat directed_targets " << targets << "\n";
    out << "stat directed_patterns " << directed_patterns << "\n";
    out << "stat directed_effective " << directed_effective << "\n";
    out << "stat directed_proven " << proven << "\n";
    out << "stat directed_aborted " << aborted << "\n";
    out << "stat directed_escapes " << escapes << "\n";
    out << "stat backtrack_limit " << options.backtracks << "\n";
    out << "stat time_read " << time_read << "\n";
    out << "stat time_structure " << time_structure << "\n";
    out << "stat time_shift " << time_shift << "\n";
    out << "stat time_random " << time_random << "\n";
    out << "stat time_directed " << time_directed << "\n";
    for (int f = 0; f < faults; ++f) out << "fault " << status[f] << " " << first[f] << " " << flags[f] << "\n";
    out << "end\n";
    return 0;
}
