#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

/* $gatesim_sdf_annotate(file, scope) reads the delays that sdf.py takes from the SDF, after
   finding every cell of the scope once. Icarus's $sdf_annotate searches the scope's cells for
   every name it meets and had not finished after seven minutes on this flat netlist. */

struct entry {
  char *name;
  vpiHandle handle;
};

static struct entry *table;
static unsigned long table_size;

static unsigned long hash(const char *text)
{
  unsigned long value = 5381;
  while (*text) value = value * 33 + (unsigned char)*text++;
  return value;
}

static void insert(const char *name, vpiHandle handle)
{
  unsigned long at = hash(name) % table_size;
  while (table[at].name) at = (at + 1) % table_size;
  table[at].name = strdup(name);
  table[at].handle = handle;
}

static vpiHandle find(const char *name)
{
  unsigned long at = hash(name) % table_size;
  while (table[at].name) {
    if (strcmp(table[at].name, name) == 0) return table[at].handle;
    at = (at + 1) % table_size;
  }
  return NULL;
}

static vpiHandle find_port(vpiHandle cell, const char *name, int bit)
{
  vpiHandle ports, port, found = NULL;
  if (!cell) return NULL;
  ports = vpi_iterate(vpiPort, cell);
  if (!ports) return NULL;
  while ((port = vpi_scan(ports))) {
    if (!found && strcmp(vpi_get_str(vpiName, port), name) == 0) found = port;
  }
  if (!found || bit < 0) return found;
  ports = vpi_iterate(vpiBit, found);
  if (!ports) return NULL;
  while ((port = vpi_scan(ports))) {
    if (vpi_get(vpiBit, port) == bit) {
      vpi_free_object(ports);
      return port;
    }
  }
  return NULL;
}

/* a value of "-" keeps the delay the model gives */
static void put(vpiHandle object, const char *rise, const char *fall)
{
  s_vpi_delay delays;
  struct t_vpi_time values[12];
  memset(values, 0, sizeof values);
  delays.da = values;
  delays.no_of_delays = 2;
  delays.time_type = vpiScaledRealTime;
  delays.mtm_flag = 0;
  delays.append_flag = 0;
  delays.pulsere_flag = 0;
  vpi_get_delays(object, &delays);
  values[0].type = values[1].type = vpiScaledRealTime;
  if (strcmp(rise, "-") != 0) values[0].real = atof(rise);
  if (strcmp(fall, "-") != 0) values[1].real = atof(fall);
  vpi_put_delays(object, &delays);
}

static PLI_INT32 annotate(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle file_argument = vpi_scan(arguments);
  vpiHandle scope = vpi_scan(arguments);
  vpiHandle cells, cell, current = NULL;
  s_vpi_value value;
  char line[4096], word[9][1024];
  unsigned long count = 0, paths = 0, nets = 0, missing_cells = 0, missing_paths = 0, missing_nets = 0;
  FILE *input;
  (void)unused;

  value.format = vpiStringVal;
  vpi_get_value(file_argument, &value);
  input = fopen(value.value.str, "r");
  if (!input) {
    vpi_printf("gatesim_sdf: annotation error: cannot open %s\n", value.value.str);
    vpi_control(vpiFinish, 1);
    return 0;
  }

  cells = vpi_iterate(vpiModule, scope);
  while (cells && (cell = vpi_scan(cells))) count++;
  table_size = 2 * count + 1;
  table = calloc(table_size, sizeof *table);
  cells = vpi_iterate(vpiModule, scope);
  while (cells && (cell = vpi_scan(cells))) insert(vpi_get_str(vpiName, cell), cell);

  while (fgets(line, sizeof line, input)) {
    int fields = sscanf(line, "%1023s %1023s %1023s %1023s %1023s %1023s %1023s %1023s %1023s", word[0], word[1],
                        word[2], word[3], word[4], word[5], word[6], word[7], word[8]);
    if (fields <= 0) continue;
    if (strcmp(word[0], "cell") == 0 && fields == 2) {
      current = find(word[1]);
      if (!current && missing_cells++ < 5) vpi_printf("gatesim_sdf: annotation error: no cell %s\n", word[1]);
    } else if (strcmp(word[0], "path") == 0 && fields == 5) {
      vpiHandle modpaths, modpath;
      int matched = 0;
      modpaths = current ? vpi_iterate(vpiModPath, current) : NULL;
      while (modpaths && (modpath = vpi_scan(modpaths))) {
        vpiHandle in = vpi_handle(vpiExpr, vpi_handle(vpiModPathIn, modpath));
        vpiHandle out = vpi_handle(vpiExpr, vpi_handle(vpiModPathOut, modpath));
        if (strcmp(vpi_get_str(vpiName, in), word[1]) != 0 || strcmp(vpi_get_str(vpiName, out), word[2]) != 0) continue;
        put(modpath, word[3], word[4]);
        matched++;
      }
      if (matched) paths++;
      else if (missing_paths++ < 5) vpi_printf("gatesim_sdf: annotation error: no path %s to %s\n", word[1], word[2]);
    } else if (strcmp(word[0], "net") == 0 && fields == 9) {
      vpiHandle from = find_port(find(word[1]), word[2], atoi(word[3]));
      vpiHandle to = find_port(find(word[4]), word[5], atoi(word[6]));
      vpiHandle wire = (from && to) ? vpi_handle_multi(vpiInterModPath, from, to) : NULL;
      if (wire) {
        put(wire, word[7], word[8]);
        nets++;
      } else if (missing_nets++ < 5) {
        vpi_printf("gatesim_sdf: annotation error: no net %s/%s to %s/%s\n", word[1], word[2], word[4], word[5]);
      }
    } else {
      vpi_printf("gatesim_sdf: annotation error: unread line %s", line);
      missing_paths++;
    }
  }
  fclose(input);
  vpi_printf("gatesim_sdf: annotated %lu cells in scope, %lu paths, %lu nets, missing %lu cells %lu paths %lu nets\n",
             count, paths, nets, missing_cells, missing_paths, missing_nets);
  return 0;
}

/* splitmix64 over the seed, the cell's name and the bit, so that a value does not depend on the
   order in which the cells are found */
static unsigned long long mix(unsigned long long value)
{
  value += 0x9e3779b97f4a7c15ULL;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ULL;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebULL;
  return value ^ (value >> 31);
}

static unsigned long long name_hash(const char *text)
{
  unsigned long long value = 1469598103934665603ULL;
  while (*text) value = (value ^ (unsigned char)*text++) * 1099511628211ULL;
  return value;
}

static int random_bit(unsigned long long seed, unsigned long long name, unsigned long index)
{
  return (int)(mix(mix(seed ^ mix(name)) + index) & 1);
}

static void put_random(vpiHandle object, unsigned long long seed, unsigned long long name, unsigned long base)
{
  int size = vpi_get(vpiSize, object), word;
  s_vpi_vecval *vector = calloc((size + 31) / 32, sizeof *vector);
  s_vpi_value value;
  for (word = 0; word < size; word++) {
    if (random_bit(seed, name, base + word)) vector[word / 32].aval |= 1u << (word % 32);
  }
  value.format = vpiVectorVal;
  value.value.vector = vector;
  vpi_put_value(object, &value, NULL, vpiNoDelay);
  free(vector);
}

/* $gatesim_sdf_start(scope, seed, skip) gives every register of the scope's cells its start value and
   fills the memories' arrays and output registers, each bit drawn from the seed; cells whose name
   begins with skip keep the X, the start negative run's input */
static PLI_INT32 start(PLI_BYTE8 *unused)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle scope = vpi_scan(arguments);
  vpiHandle seed_argument = vpi_scan(arguments);
  vpiHandle skip_argument = vpi_scan(arguments);
  vpiHandle cells, cell;
  s_vpi_value value;
  unsigned long long seed;
  unsigned long registers = 0, macros = 0, words = 0, skipped = 0;
  char skip[512];
  (void)unused;

  value.format = vpiIntVal;
  vpi_get_value(seed_argument, &value);
  seed = (unsigned long long)(unsigned)value.value.integer;
  value.format = vpiStringVal;
  vpi_get_value(skip_argument, &value);
  snprintf(skip, sizeof skip, "%s", value.value.str);
  vpi_free_object(arguments);

  cells = vpi_iterate(vpiModule, scope);
  while (cells && (cell = vpi_scan(cells))) {
    char master[256];
    unsigned long long name;
    vpiHandle target;
    /* vpi_get_str returns one buffer that the next call overwrites */
    snprintf(master, sizeof master, "%s", vpi_get_str(vpiDefName, cell));
    if (skip[0] && strncmp(vpi_get_str(vpiName, cell), skip, strlen(skip)) == 0) {
      skipped++;
      continue;
    }
    name = name_hash(vpi_get_str(vpiName, cell));
    if (strncmp(master, "RM_IHPSG13_", 11) == 0) {
      vpiHandle memory = vpi_handle_by_name("i_SRAM_2P_behavioral_bm_bist.mem_arr", cell);
      vpiHandle items, item;
      unsigned long index = 0;
      if (!memory) {
        vpi_printf("gatesim_sdf: start error: %s has no memory array\n", vpi_get_str(vpiName, cell));
        continue;
      }
      items = vpi_iterate(vpiMemoryWord, memory);
      while (items && (item = vpi_scan(items))) {
        put_random(item, seed, name, 64 * index++);
        words++;
      }
      target = vpi_handle_by_name("i_SRAM_2P_behavioral_bm_bist.dr_a_r", cell);
      if (target) put_random(target, seed, name, 64 * index++);
      target = vpi_handle_by_name("i_SRAM_2P_behavioral_bm_bist.dr_b_r", cell);
      if (target) put_random(target, seed, name, 64 * index++);
      macros++;
      continue;
    }
    target = vpi_handle_by_name("start_value", cell);
    if (!target) continue;
    put_random(target, seed, name, 0);
    registers++;
  }
  vpi_printf("gatesim_sdf: start seed %llu, %lu registers, %lu memories with %lu words\n", seed, registers, macros,
             words);
  if (skipped) vpi_printf("gatesim_sdf: start left out %lu cells named %s*\n", skipped, skip);
  return 0;
}

static void register_tasks(void)
{
  s_vpi_systf_data task;
  memset(&task, 0, sizeof task);
  task.type = vpiSysTask;
  task.tfname = "$gatesim_sdf_annotate";
  task.calltf = annotate;
  vpi_register_systf(&task);
  task.tfname = "$gatesim_sdf_start";
  task.calltf = start;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {register_tasks, 0};
