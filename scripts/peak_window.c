/* Toggles per core cycle of a gate-level VCD, and windows cut out of it
 *   peak_window count VCD OUT.tsv PERIOD_PS OFFSET_PS NAME=SCOPE[=WEIGHTS]..
 *   peak_window clip VCD OUT_DIR FROM_PS:TO_PS.. */

#include <errno.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define MAX_GROUPS 16
#define MAX_WINDOWS 64

static void fail(const char *format, const char *text)
{
    fprintf(stderr, "peak_window: ");
    fprintf(stderr, format, text);
    fprintf(stderr, "\n");
    exit(1);
}

/* Identifier codes, read as bijective base-94 numbers with the first character lowest, so that
 * "!" and "!!" differ */
static long decode_id(const char *text, size_t length)
{
    long value = 0;
    long weight = 1;
    if (length == 0)
        return -1;
    for (size_t i = 0; i < length; i++) {
        int digit = (unsigned char)text[i] - 33;
        if (digit < 0 || digit > 93 || weight > 100000000L)
            return -1;
        value += (digit + 1) * weight;
        weight *= 94;
    }
    return value - 1;
}

static void encode_id(long index, char *code)
{
    long rest = index + 1;
    int n = 0;
    while (rest > 0) {
        rest -= 1;
        code[n++] = (char)(33 + rest % 94);
        rest /= 94;
    }
    code[n] = '\0';
}

struct variable {
    int width;          /* 0 until declared */
    int is_real;
    int group;          /* -1: not counted */
    long offset;        /* into the value pool */
    int real_length;
    double *weights;    /* of each bit, in the order of the value; NULL: unweighted */
};

static struct variable *variables;
static long variable_count;
static char *pool;
static long pool_used, pool_size;

static struct variable *find(const char *code, size_t length)
{
    long index = decode_id(code, length);
    if (index < 0 || index >= variable_count || variables[index].width == 0)
        return NULL;
    return &variables[index];
}

/* Input, one line at a time from a large buffer */
static FILE *input;
static char *buffer;
static size_t buffer_size = 1 << 24;
static size_t buffer_start, buffer_end;
static int input_ended;

static char *next_line(size_t *length)
{
    for (;;) {
        char *start = buffer + buffer_start;
        char *newline = memchr(start, '\n', buffer_end - buffer_start);
        if (newline) {
            *length = (size_t)(newline - start);
            buffer_start += *length + 1;
            *newline = '\0';
            return start;
        }
        if (input_ended) {
            if (buffer_start == buffer_end)
                return NULL;
            *length = buffer_end - buffer_start;
            buffer[buffer_end] = '\0';
            buffer_start = buffer_end;
            return start;
        }
        size_t left = buffer_end - buffer_start;
        memmove(buffer, start, left);
        buffer_start = 0;
        buffer_end = left;
        if (buffer_end + 1 >= buffer_size)
            fail("a line is longer than %s bytes", "16M");
        size_t got = fread(buffer + buffer_end, 1, buffer_size - 1 - buffer_end, input);
        if (got == 0) {
            if (ferror(input))
                fail("read error: %s", strerror(errno));
            input_ended = 1;
        }
        buffer_end += got;
    }
}

/* Header */
static char *header_text;
static size_t header_length, header_size;

static void keep_header(const char *line, size_t length)
{
    if (header_length + length + 2 > header_size) {
        header_size = (header_length + length + 2) * 2;
        header_text = realloc(header_text, header_size);
        if (!header_text)
            fail("out of memory for the %s", "header");
    }
    memcpy(header_text + header_length, line, length);
    header_length += length;
    header_text[header_length++] = '\n';
}

/* Weights of nets by name, one table a file */
struct weight_table {
    char path[1024];
    char **names;
    double *values;
    long size;          /* slots, a power of two */
};

static struct weight_table tables[MAX_GROUPS];
static int table_count;

static unsigned long hash_name(const char *name)
{
    unsigned long hash = 1469598103934665603UL;
    for (; *name; name++)
        hash = (hash ^ (unsigned char)*name) * 1099511628211UL;
    return hash;
}

static struct weight_table *load_weights(const char *path)
{
    for (int t = 0; t < table_count; t++) {
        if (strcmp(tables[t].path, path) == 0)
            return &tables[t];
    }
    struct weight_table *table = &tables[table_count++];
    snprintf(table->path, sizeof table->path, "%s", path);
    FILE *file = fopen(path, "r");
    if (!file)
        fail("can't read the weights %s", path);
    table->size = 1 << 20;
    table->names = calloc((size_t)table->size, sizeof *table->names);
    table->values = calloc((size_t)table->size, sizeof *table->values);
    if (!table->names || !table->values)
        fail("out of memory for %s", "weights");
    char line[4096];
    long count = 0;
    int number = 0;
    while (fgets(line, sizeof line, file)) {
        number++;
        char *tab = strchr(line, '\t');
        if (number == 1)
            continue;
        char *end;
        if (!tab)
            fail("a weight line without a tab: %s", line);
        *tab = '\0';
        double value = strtod(tab + 1, &end);
        if (end == tab + 1 || (*end != '\n' && *end != '\0') || value < 0)
            fail("a weight that can't be read: %s", tab + 1);
        if (++count > table->size / 2)
            fail("more than %s weights in one file", "512k");
        unsigned long slot = hash_name(line) & (unsigned long)(table->size - 1);
        while (table->names[slot] && strcmp(table->names[slot], line) != 0)
            slot = (slot + 1) & (unsigned long)(table->size - 1);
        if (!table->names[slot])
            table->names[slot] = strdup(line);
        table->values[slot] = value;
    }
    fclose(file);
    if (count == 0)
        fail("no weight in %s", path);
    return table;
}

static int find_weight(const struct weight_table *table, const char *name, double *value)
{
    unsigned long slot = hash_name(name) & (unsigned long)(table->size - 1);
    while (table->names[slot]) {
        if (strcmp(table->names[slot], name) == 0) {
            *value = table->values[slot];
            return 1;
        }
        slot = (slot + 1) & (unsigned long)(table->size - 1);
    }
    return 0;
}

static char timescale[64] = "unknown";
static char group_names[MAX_GROUPS][256];
static char group_scopes[MAX_GROUPS][1024];
static long group_variables[MAX_GROUPS];
static struct weight_table *group_weights[MAX_GROUPS];
static long group_unweighted[MAX_GROUPS];
static int group_count;

/* Each bit's weight, by the net's name as the timer gives it: no escape, and a vector's bits
 * with their index */
static void weigh(struct variable *variable, int group, const char *reference, const char *range)
{
    char name[2048];
    const char *base = reference[0] == '\\' ? reference + 1 : reference;
    int msb = 0, lsb = 0;
    variable->weights = calloc((size_t)variable->width, sizeof *variable->weights);
    if (!variable->weights)
        fail("out of memory for %s", "weights");
    if (range && sscanf(range, "[%d:%d]", &msb, &lsb) != 2) {
        if (sscanf(range, "[%d]", &msb) == 1)
            lsb = msb;
        else
            fail("a range that can't be read: %s", range);
    }
    if (!range && variable->width != 1)
        fail("a vector without a range: %s", reference);
    for (int i = 0; i < variable->width; i++) {
        if (range && !(variable->width == 1 && strchr(base, '[')))
            snprintf(name, sizeof name, "%s[%d]", base, msb >= lsb ? msb - i : msb + i);
        else
            snprintf(name, sizeof name, "%s", base);
        if (!find_weight(group_weights[group], name, &variable->weights[i]))
            group_unweighted[group]++;
    }
}

static void read_header(int keep)
{
    char scope[8192] = "";
    size_t lengths[1024];
    int depth = 0;
    char *token_line;
    size_t length;
    /* Tokens of the header, which may span lines */
    char *words[64];
    int word_count = 0;
    char saved[64][1024];
    int done = 0;

    while (!done && (token_line = next_line(&length))) {
        if (keep)
            keep_header(token_line, length);
        char *cursor = token_line;
        for (;;) {
            while (*cursor == ' ' || *cursor == '\t' || *cursor == '\r')
                cursor++;
            if (!*cursor)
                break;
            char *end = cursor;
            while (*end && *end != ' ' && *end != '\t' && *end != '\r')
                end++;
            size_t word_length = (size_t)(end - cursor);
            if (word_count >= 64)
                fail("a header command has over 64 words near: %s", token_line);
            if (word_length >= sizeof saved[0])
                fail("a header word is too long: %s", cursor);
            memcpy(saved[word_count], cursor, word_length);
            saved[word_count][word_length] = '\0';
            words[word_count] = saved[word_count];
            word_count++;
            cursor = end;
            if (strcmp(words[word_count - 1], "$end") != 0)
                continue;

            /* One command, from its keyword to $end */
            if (strcmp(words[0], "$scope") == 0) {
                if (word_count < 4)
                    fail("a scope without a name: %s", token_line);
                if (strlen(scope) + strlen(words[2]) + 2 >= sizeof scope || depth == 1024)
                    fail("a scope path is too long at %s", words[2]);
                /* Scope names may hold dots themselves, so the path's length is kept for $upscope */
                lengths[depth++] = strlen(scope);
                if (scope[0])
                    strcat(scope, ".");
                strcat(scope, words[2]);
            } else if (strcmp(words[0], "$upscope") == 0) {
                if (depth == 0)
                    fail("%s", "an $upscope outside every scope");
                scope[lengths[--depth]] = '\0';
            } else if (strcmp(words[0], "$var") == 0) {
                if (word_count < 6)
                    fail("a variable that can't be read: %s", token_line);
                int width = atoi(words[2]);
                long index = decode_id(words[3], strlen(words[3]));
                if (width <= 0 || index < 0)
                    fail("a variable with a bad width or identifier: %s", token_line);
                if (index >= variable_count) {
                    long count = variable_count ? variable_count : 1 << 20;
                    while (count <= index)
                        count *= 2;
                    variables = realloc(variables, (size_t)count * sizeof *variables);
                    if (!variables)
                        fail("out of memory for %s", "variables");
                    memset(variables + variable_count, 0, (size_t)(count - variable_count) * sizeof *variables);
                    variable_count = count;
                }
                struct variable *variable = &variables[index];
                if (variable->width == 0) {
                    int is_real = strstr(words[1], "real") != NULL;
                    int slots = is_real ? 64 : width;
                    variable->width = width;
                    variable->is_real = is_real;
                    variable->group = -1;
                    if (pool_used + slots + 1 > pool_size) {
                        pool_size = (pool_used + slots + 1) * 2;
                        pool = realloc(pool, (size_t)pool_size);
                        if (!pool)
                            fail("out of memory for %s", "values");
                    }
                    variable->offset = pool_used;
                    memset(pool + pool_used, 'x', (size_t)slots);
                    if (is_real) {
                        strcpy(pool + pool_used, "0");
                        variable->real_length = 1;
                    }
                    pool_used += slots + 1;
                } else if (variable->width != width) {
                    fail("an identifier declared with two widths: %s", token_line);
                }
                if (variable->group < 0 && !variable->is_real) {
                    for (int g = 0; g < group_count; g++) {
                        if (strcmp(scope, group_scopes[g]) == 0) {
                            variable->group = g;
                            group_variables[g]++;
                            if (group_weights[g])
                                weigh(variable, g, words[4], word_count > 6 ? words[5] : NULL);
                            break;
                        }
                    }
                }
            } else if (strcmp(words[0], "$timescale") == 0) {
                timescale[0] = '\0';
                for (int i = 1; i < word_count - 1; i++) {
                    if (strlen(timescale) + strlen(words[i]) + 1 < sizeof timescale)
                        strcat(timescale, words[i]);
                }
            } else if (strcmp(words[0], "$enddefinitions") == 0) {
                done = 1;
            }
            word_count = 0;
        }
    }
    if (!done)
        fail("%s", "the VCD ends before $enddefinitions");
    if (word_count)
        fail("a header command without $end: %s", words[0]);
}

/* Only a change between 0 and 1 is a toggle: a bit that leaves or takes x or z is not switching */
static int is_toggle(char before, char after)
{
    return (before == '0' && after == '1') || (before == '1' && after == '0');
}

static double change_weight;

/* A value change; returns the bits that toggled (their weight in change_weight), or -1 for a line
 * that is no value change */
static int apply_change(char *line, size_t length, struct variable **changed)
{
    change_weight = 0.0;
    char first = line[0];
    if (first == '0' || first == '1' || first == 'x' || first == 'X' || first == 'z' || first == 'Z') {
        struct variable *variable = find(line + 1, length - 1);
        if (!variable)
            fail("a change of an unknown identifier: %s", line);
        char value = first | 0x20;
        char *slot = pool + variable->offset + variable->width - 1;
        int toggles = 0;
        change_weight = 0.0;
        /* A scalar change to a vector sets its lowest bit and clears the rest */
        for (int i = 0; i < variable->width; i++) {
            char bit = i == 0 ? value : (value == 'x' || value == 'z' ? value : '0');
            if (slot[-i] != bit) {
                if (is_toggle(slot[-i], bit)) {
                    toggles++;
                    if (variable->weights)
                        change_weight += variable->weights[variable->width - 1 - i];
                }
                slot[-i] = bit;
            }
        }
        *changed = variable;
        return toggles;
    }
    if (first == 'b' || first == 'B') {
        char *space = memchr(line, ' ', length);
        if (!space)
            fail("a vector change without an identifier: %s", line);
        char *code = space + 1;
        while (*code == ' ')
            code++;
        struct variable *variable = find(code, length - (size_t)(code - line));
        if (!variable)
            fail("a change of an unknown identifier: %s", line);
        int digits = (int)(space - line - 1);
        if (digits <= 0 || digits > variable->width)
            fail("a vector change wider than its variable: %s", line);
        /* Left extension: x and z extend as themselves, 0 and 1 with 0 */
        char lead = line[1] | 0x20;
        char fill = lead == 'x' || lead == 'z' ? lead : '0';
        char *value = pool + variable->offset;
        int toggles = 0;
        change_weight = 0.0;
        for (int i = 0; i < variable->width; i++) {
            int from_right = variable->width - 1 - i;
            char bit = from_right < digits ? line[1 + digits - 1 - from_right] | 0x20 : fill;
            if (bit != '0' && bit != '1' && bit != 'x' && bit != 'z')
                fail("a vector change with a bad digit: %s", line);
            if (value[i] != bit) {
                if (is_toggle(value[i], bit)) {
                    toggles++;
                    if (variable->weights)
                        change_weight += variable->weights[i];
                }
                value[i] = bit;
            }
        }
        *changed = variable;
        return toggles;
    }
    if (first == 'r' || first == 'R') {
        char *space = memchr(line, ' ', length);
        if (!space)
            fail("a real change without an identifier: %s", line);
        char *code = space + 1;
        struct variable *variable = find(code, length - (size_t)(code - line));
        if (!variable || !variable->is_real)
            fail("a real change of an unknown identifier: %s", line);
        int digits = (int)(space - line - 1);
        if (digits > 63)
            digits = 63;
        memcpy(pool + variable->offset, line + 1, (size_t)digits);
        pool[variable->offset + digits] = '\0';
        variable->real_length = digits;
        *changed = variable;
        return 0;
    }
    return -1;
}

static long long parse_time(const char *line)
{
    char *end;
    errno = 0;
    long long time = strtoll(line + 1, &end, 10);
    if (errno || end == line + 1 || *end)
        fail("a time stamp that can't be read: %s", line);
    return time;
}

static int is_keyword(const char *line)
{
    return line[0] == '$';
}

/* count: the toggles of the variables declared right in each named scope, which are the nets of a
 * netlist module. The ports of the cells below share their identifiers, so each net counts once, in
 * the first scope that declares it. */
static int count_mode(const char *out_path, long long period, long long offset)
{
    long bins = 1 << 16;
    uint32_t *counts = calloc((size_t)bins * group_count, sizeof *counts);
    double *weighted = calloc((size_t)bins * group_count, sizeof *weighted);
    long long time = 0, last_time = -1;
    long long changes = 0;
    char *line;
    size_t length;
    if (!counts || !weighted)
        fail("out of memory for %s", "counts");

    for (int g = 0; g < group_count; g++) {
        if (group_variables[g] == 0)
            fail("the scope %s declares no variable", group_scopes[g]);
    }
    while ((line = next_line(&length))) {
        if (length == 0)
            continue;
        if (line[0] == '#') {
            time = parse_time(line);
            if (time < last_time)
                fail("time goes back at %s", line);
            last_time = time;
            continue;
        }
        if (is_keyword(line))
            continue;
        struct variable *variable;
        int toggles = apply_change(line, length, &variable);
        if (toggles < 0)
            fail("a line that can't be read: %s", line);
        if (toggles == 0 || variable->group < 0 || time < offset)
            continue;
        long bin = (long)((time - offset) / period);
        if (bin >= bins) {
            long grown = bins;
            while (grown <= bin)
                grown *= 2;
            counts = realloc(counts, (size_t)grown * group_count * sizeof *counts);
            weighted = realloc(weighted, (size_t)grown * group_count * sizeof *weighted);
            if (!counts || !weighted)
                fail("out of memory for %s", "counts");
            memset(counts + (size_t)bins * group_count, 0, (size_t)(grown - bins) * group_count * sizeof *counts);
            memset(weighted + (size_t)bins * group_count, 0, (size_t)(grown - bins) * group_count * sizeof *weighted);
            bins = grown;
        }
        counts[(size_t)bin * group_count + variable->group] += (uint32_t)toggles;
        weighted[(size_t)bin * group_count + variable->group] += change_weight;
        changes++;
    }
    if (last_time < 0)
        fail("%s", "the VCD holds no time stamp");

    /* Only whole cycles up to the last time stamp */
    long whole = (long)((last_time - offset) / period);
    FILE *output = fopen(out_path, "w");
    if (!output)
        fail("can't write %s", out_path);
    fprintf(output, "# timescale %s end %lld toggled_lines %lld period %lld offset %lld\n", timescale, last_time, changes,
            period, offset);
    fprintf(output, "# variables");
    for (int g = 0; g < group_count; g++)
        fprintf(output, " %s=%ld", group_names[g], group_variables[g]);
    fprintf(output, "\n# unweighted_bits");
    for (int g = 0; g < group_count; g++)
        fprintf(output, " %s=%ld", group_names[g], group_weights[g] ? group_unweighted[g] : -1);
    fprintf(output, "\ncycle\tstart_ps");
    for (int g = 0; g < group_count; g++)
        fprintf(output, "\t%s", group_names[g]);
    for (int g = 0; g < group_count; g++)
        fprintf(output, "\t%s_weighted", group_names[g]);
    fprintf(output, "\n");
    for (long bin = 0; bin < whole; bin++) {
        fprintf(output, "%ld\t%lld", bin, offset + bin * period);
        for (int g = 0; g < group_count; g++)
            fprintf(output, "\t%u", bin < bins ? counts[(size_t)bin * group_count + g] : 0);
        for (int g = 0; g < group_count; g++)
            fprintf(output, "\t%.6g", bin < bins ? weighted[(size_t)bin * group_count + g] : 0.0);
        fprintf(output, "\n");
    }
    if (fclose(output) != 0)
        fail("can't write %s", out_path);
    free(counts);
    free(weighted);
    return 0;
}

/* clip: a VCD for each window with the whole header, every value as it stood just before the
 * window, and the changes up to its end */
struct window {
    long long from, to;
    FILE *output;
    int state;          /* 0 waiting, 1 open, 2 closed */
};

static void write_values(FILE *output)
{
    fprintf(output, "$dumpvars\n");
    for (long index = 0; index < variable_count; index++) {
        struct variable *variable = &variables[index];
        if (variable->width == 0)
            continue;
        char code[8];
        encode_id(index, code);
        char *value = pool + variable->offset;
        if (variable->is_real)
            fprintf(output, "r%s %s\n", value, code);
        else if (variable->width == 1)
            fprintf(output, "%c%s\n", value[0], code);
        else
            fprintf(output, "b%.*s %s\n", variable->width, value, code);
    }
    fprintf(output, "$end\n");
}

static int clip_mode(const char *out_dir, struct window *windows, int window_count)
{
    long long time = 0, last_time = -1;
    char *line;
    size_t length;
    int open_count = 0, closed = 0;

    for (int w = 0; w < window_count; w++) {
        char path[4200];
        snprintf(path, sizeof path, "%s/window_%lld_%lld.vcd", out_dir, windows[w].from, windows[w].to);
        windows[w].output = fopen(path, "w");
        if (!windows[w].output)
            fail("can't write %s", path);
        fwrite(header_text, 1, header_length, windows[w].output);
    }
    while ((line = next_line(&length))) {
        if (length == 0)
            continue;
        if (line[0] == '#') {
            time = parse_time(line);
            if (time < last_time)
                fail("time goes back at %s", line);
            last_time = time;
            for (int w = 0; w < window_count; w++) {
                struct window *window = &windows[w];
                if (window->state == 1 && time >= window->to) {
                    fprintf(window->output, "#%lld\n", window->to);
                    window->state = 2;
                    open_count--;
                    closed++;
                }
                if (window->state == 0 && time >= window->from) {
                    if (time >= window->to)
                        fail("%s", "a window holds no time stamp of the VCD");
                    fprintf(window->output, "#%lld\n", window->from);
                    write_values(window->output);
                    if (time > window->from)
                        fprintf(window->output, "#%lld\n", time);
                    window->state = 1;
                    open_count++;
                } else if (window->state == 1) {
                    fprintf(window->output, "%s\n", line);
                }
            }
            if (closed == window_count)
                break;
            continue;
        }
        if (is_keyword(line)) {
            for (int w = 0; w < window_count; w++) {
                if (windows[w].state == 1 && strncmp(line, "$dump", 5) == 0)
                    fail("a dump command inside a window: %s", line);
            }
            continue;
        }
        struct variable *variable;
        if (apply_change(line, length, &variable) < 0)
            fail("a line that can't be read: %s", line);
        if (open_count) {
            for (int w = 0; w < window_count; w++) {
                if (windows[w].state == 1)
                    fprintf(windows[w].output, "%s\n", line);
            }
        }
    }
    for (int w = 0; w < window_count; w++) {
        if (windows[w].state != 2) {
            char text[128];
            snprintf(text, sizeof text, "%lld to %lld ps, last time %lld ps", windows[w].from, windows[w].to, last_time);
            fail("the VCD ends before the window %s", text);
        }
        if (fclose(windows[w].output) != 0)
            fail("%s", "can't finish a window file");
    }
    /* Drain the rest, so that the simulator writing into a pipe is not cut off */
    while (fread(buffer, 1, buffer_size, input) > 0)
        ;
    return 0;
}

int main(int argc, char **argv)
{
    if (argc < 4)
        fail("%s", "usage: peak_window count VCD OUT.tsv PERIOD_PS OFFSET_PS NAME=SCOPE[=WEIGHTS].. | clip VCD OUT_DIR FROM_PS:TO_PS..");
    int counting = strcmp(argv[1], "count") == 0;
    if (!counting && strcmp(argv[1], "clip") != 0)
        fail("unknown mode %s", argv[1]);
    input = strcmp(argv[2], "-") == 0 ? stdin : fopen(argv[2], "rb");
    if (!input)
        fail("can't read %s", argv[2]);
    buffer = malloc(buffer_size);
    if (!buffer)
        fail("out of memory for the %s", "buffer");

    if (counting) {
        if (argc < 7)
            fail("%s", "count needs PERIOD_PS, OFFSET_PS and at least one NAME=SCOPE");
        long long period = atoll(argv[4]);
        long long offset = atoll(argv[5]);
        if (period <= 0 || offset < 0)
            fail("a bad period or offset: %s", argv[4]);
        for (int i = 6; i < argc; i++) {
            char *equals = strchr(argv[i], '=');
            if (!equals || group_count == MAX_GROUPS || equals - argv[i] >= 255 || strlen(equals + 1) >= 1023)
                fail("a bad NAME=SCOPE[=WEIGHTS]: %s", argv[i]);
            memcpy(group_names[group_count], argv[i], (size_t)(equals - argv[i]));
            strcpy(group_scopes[group_count], equals + 1);
            char *weights = strchr(group_scopes[group_count], '=');
            if (weights) {
                *weights = '\0';
                group_weights[group_count] = load_weights(weights + 1);
            }
            group_count++;
        }
        read_header(0);
        return count_mode(argv[3], period, offset);
    }

    struct window windows[MAX_WINDOWS];
    int window_count = 0;
    for (int i = 4; i < argc; i++) {
        if (window_count == MAX_WINDOWS)
            fail("more than %s windows", "64");
        struct window *window = &windows[window_count++];
        memset(window, 0, sizeof *window);
        if (sscanf(argv[i], "%lld:%lld", &window->from, &window->to) != 2 || window->from < 0 || window->to <= window->from)
            fail("a bad window: %s", argv[i]);
    }
    if (!window_count)
        fail("%s", "clip needs at least one window");
    read_header(1);
    return clip_mode(argv[3], windows, window_count);
}
